// FEC reset at one clock edge
`timescale 1ns/1ps

`ifndef DUT
`define DUT fec_part
`endif
`define NAME(x) `"x`"

module fec_reset_tb;

  reg clk = 1'b0;
  always #1.0 clk = ~clk;

  reg         rst_n = 1'b0;
  reg         feeding = 1'b0;
  reg         lnk_valid = 1'b0;
  reg         lnk_sof = 1'b0;
  reg  [63:0] lnk_data = 64'd0;
  wire        lnk_ready;
  wire        lnk_phase;
  wire        out_valid;
  wire        out_sof;
  wire [15:0] out_data;

  `DUT dut (
    .clk(clk), .rst_n(rst_n),
    .lnk_valid(lnk_valid), .lnk_sof(lnk_sof), .lnk_data(lnk_data),
    .lnk_ready(lnk_ready), .lnk_phase(lnk_phase),
    .out_valid(out_valid), .out_sof(out_sof), .out_data(out_data));

  integer frame_words = 16;
  integer errors = 0;
  integer seed = 3;
  integer offered = 0;
  integer taken = 0;
  integer outputs = 0;
  integer cycles;

  task check(input condition, input [8*96-1:0] message);
    if (!condition) begin
      errors = errors + 1;
      $display("[%0t] FAIL: %0s", $time, message);
    end
  endtask

  // The FFT side at the FEC's own rate. A word stays on offer until it is
  // taken, and the next one follows at once.
  always @(posedge clk) begin
    if (lnk_valid && lnk_ready === 1'b1)
      taken = taken + 1;
    if (!lnk_valid || lnk_ready === 1'b1) begin
      lnk_valid <= feeding;
      lnk_sof <= feeding && offered % frame_words == 0;
      lnk_data <= {$random(seed), $random(seed)};
      offered = offered + feeding;
    end
  end

  always @(posedge clk)
    if (out_valid === 1'b1 && out_sof === 1'b1)
      outputs = outputs + 1;

  // Reset with rst_n low at the rising edge E between two falling edges.
  // rst is then 1 from E+2 to E+3, and the word waiting must be taken at
  // E+4, the edge that ends the first cycle after rst is released.
  reg [63:0] waiting;
  initial begin
    $timeformat(-9, 1, " ns", 10);
    frame_words = dut.core.FRAME_WORDS;
    $display("fec reset tb: %0s, %0d words a frame, %0d deinterleaver banks", `NAME(`DUT),
             frame_words, dut.core.DEINT_BANKS);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    feeding = 1'b1;

    // Feed at full rate until every bank is full and lnk_ready is 0, with
    // the bank being read far from its end, so that no bank is freed before
    // rst takes hold
    cycles = 0;
    while (!(&dut.core.deint_full === 1'b1 && lnk_ready === 1'b0 && lnk_valid === 1'b1
             && (!dut.core.reading || dut.core.read_index < frame_words - 8))
           && cycles < 40 * frame_words) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    check(&dut.core.deint_full === 1'b1 && lnk_ready === 1'b0,
          "the deinterleaver never filled with lnk_ready 0");
    $display("[%0t] %0d words taken, deinterleaver full, lnk_ready 0, a word waiting", $time,
             taken);
    waiting = lnk_data;

    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(dut.core.rst_early === 1'b1 && dut.core.rst === 1'b0, "rst_early is not 1 alone after E+1");
    @(negedge clk);
    check(dut.core.rst === 1'b1, "rst is not 1 after E+2");
    check(&dut.core.deint_full === 1'b1, "a bank was freed before rst took hold");
    check(lnk_ready === 1'b0 && lnk_phase === 1'b0, "lnk_ready or lnk_phase is not 0 while rst is 1");
    @(negedge clk);
    check(dut.core.rst === 1'b0, "rst is still 1 after E+3");
    check(|dut.core.deint_full === 1'b0, "deint_full is not clear after E+3");
    check(lnk_phase === 1'b1, "lnk_phase did not toggle at E+3");
    check(lnk_valid === 1'b1 && lnk_data === waiting, "the waiting word is no longer on offer");
    if (lnk_ready !== 1'b1) begin
      errors = errors + 1;
      $display("[%0t] FAIL: lnk_ready is %b in the first cycle after rst is released, so the waiting word is not taken there",
               $time, lnk_ready);
    end
    @(negedge clk);
    check(dut.core.rx_valid === 1'b1 && dut.core.rx_data === waiting,
          "the FEC did not capture the waiting word at E+4");

    // the FEC goes on decoding
    outputs = 0;
    cycles = 0;
    while (outputs < 2 && cycles < 40 * frame_words) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    check(outputs >= 2, "no output frames after the one-edge reset");
    $display("[%0t] %0d words taken, %0d output frames after the reset", $time, taken, outputs);

    if (errors == 0)
      $display("PASS %0s one-edge reset: the waiting word is taken in the first cycle after rst",
               `NAME(`DUT));
    else
      $display("FAIL %0s one-edge reset: %0d errors", `NAME(`DUT), errors);
    $finish;
  end

endmodule
