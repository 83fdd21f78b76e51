// FFT to FEC chain testbench
`timescale 1ns / 1ps
`include "chain_vectors.vh"

// Input frames into one FFT, with random gaps
module chain_source #(
  parameter SEED = 1,
  parameter INPUT = "lane0_input.hex"
) (
  input  wire        clk,
  input  wire        enable,
  input  wire        in_ready,
  output reg         in_valid,
  output reg         in_sof,
  output reg  [31:0] in_data,
  output integer     position
);

  localparam integer SAMPLES = `CHAIN_SAMPLES;
  localparam integer N = 1 << `CHAIN_LOG2N;

  reg [31:0] samples [0:SAMPLES-1];
  integer    seed = SEED;
  reg        offered;

  initial begin
    $readmemh(INPUT, samples);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = 32'd0;
    position = 0;
  end

  // Count the sample taken at this edge and offer the next one
  always @(posedge clk) begin
    if (in_valid && in_ready)
      position = position + 1;
    if (!enable && !in_valid)
      position = 0;
    offered = enable && position < SAMPLES && ($random(seed) & 7) != 0;
    in_valid <= offered;
    in_sof <= offered && position % N == 0;
    in_data <= offered ? samples[position] : 32'd0;
  end

endmodule

// Checker of one lane's decoded stream
module chain_monitor #(
  parameter LANE = 0,
  parameter EXPECTED = "lane0_expected.hex"
) (
  input  wire        clk_div2,
  input  wire        enable,
  input  wire        out_valid,
  input  wire        out_sof,
  input  wire [15:0] out_data
);

  localparam integer FRAMES = `CHAIN_FEC_FRAMES;
  localparam integer WORDS = `CHAIN_OUT_WORDS;

  reg [15:0] expected [0:FRAMES*WORDS-1];
  integer    frames = 0;
  integer    position = -1;
  integer    errors = 0;

  initial
    $readmemh(EXPECTED, expected);

  task fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("%t lane %0d FAIL: %0s", $time, LANE, message);
    end
  endtask

  task restart;
    begin
      frames = 0;
      position = -1;
    end
  endtask

  // Outputs change after the rising edge, so check them at the falling one
  always @(negedge clk_div2)
    if (enable) begin
      if (out_valid === 1'bx || out_valid === 1'b1 && ^{out_sof, out_data} === 1'bx)
        fail("unknown value on the output");
      else if (out_valid) begin
        if (out_sof) begin
          if (position >= 0)
            fail("output frame cut short");
          if (frames >= FRAMES)
            fail("more output frames than the model decodes");
          position = 0;
        end else if (position < 0)
          fail("output word outside a frame");

        if (position >= 0 && frames < FRAMES) begin
          if (out_data !== expected[frames * WORDS + position]) begin
            fail("output word differs from the model");
            if (errors <= 10)
              $display("  frame %0d word %0d: got %h, model %h", frames, position, out_data,
                       expected[frames * WORDS + position]);
          end
          position = position + 1;
          if (position == WORDS) begin
            frames = frames + 1;
            position = -1;
            $display("%t lane %0d: frame %0d of %0d decoded", $time, LANE, frames, FRAMES);
          end
        end
      end else if (position >= 0)
        fail("gap inside an output frame");
    end

endmodule

module chip_chain_tb;

  reg clk_func  = 1'b0;
  reg clk_test  = 1'b0;
  reg test_mode = 1'b0;
  reg fft_rst_n = 1'b0;
  reg fec_rst_n = 1'b0;
  reg div_rst_n = 1'b0;
  reg stream_on = 1'b0;
  reg check_on  = 1'b0;

  always #5.0 clk_func = ~clk_func;
  always #6.5 clk_test = ~clk_test;

  wire        in_valid [0:1];
  wire        in_sof   [0:1];
  wire [31:0] in_data  [0:1];
  wire        in_ready [0:1];
  integer     position [0:1];
  wire        out_valid [0:1];
  wire        out_sof   [0:1];
  wire [15:0] out_data  [0:1];

  chip_small dut (
    .clk_func       (clk_func),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .fft_rst_n      (fft_rst_n),
    .fec_rst_n      (fec_rst_n),
    .div_rst_n      (div_rst_n),
    .fft0_in_valid  (in_valid[0]),
    .fft0_in_sof    (in_sof[0]),
    .fft0_in_data   (in_data[0]),
    .fft0_in_ready  (in_ready[0]),
    .fft1_in_valid  (in_valid[1]),
    .fft1_in_sof    (in_sof[1]),
    .fft1_in_data   (in_data[1]),
    .fft1_in_ready  (in_ready[1]),
    .fec0_out_valid (out_valid[0]),
    .fec0_out_sof   (out_sof[0]),
    .fec0_out_data  (out_data[0]),
    .fec1_out_valid (out_valid[1]),
    .fec1_out_sof   (out_sof[1]),
    .fec1_out_data  (out_data[1]),
    .probe_in       (1'b0),
    .probe_out      ()
  );

  wire clk      = dut.clk;
  wire clk_div2 = dut.clk_div2;

  chain_source #(.SEED(11), .INPUT("lane0_input.hex")) source0 (
    .clk(clk), .enable(stream_on), .in_ready(in_ready[0]),
    .in_valid(in_valid[0]), .in_sof(in_sof[0]), .in_data(in_data[0]), .position(position[0]));
  chain_source #(.SEED(23), .INPUT("lane1_input.hex")) source1 (
    .clk(clk), .enable(stream_on), .in_ready(in_ready[1]),
    .in_valid(in_valid[1]), .in_sof(in_sof[1]), .in_data(in_data[1]), .position(position[1]));

  chain_monitor #(.LANE(0), .EXPECTED("lane0_expected.hex")) monitor0 (
    .clk_div2(clk_div2), .enable(check_on),
    .out_valid(out_valid[0]), .out_sof(out_sof[0]), .out_data(out_data[0]));
  chain_monitor #(.LANE(1), .EXPECTED("lane1_expected.hex")) monitor1 (
    .clk_div2(clk_div2), .enable(check_on),
    .out_valid(out_valid[1]), .out_sof(out_sof[1]), .out_data(out_data[1]));

  localparam integer FRAMES = `CHAIN_FEC_FRAMES;
  localparam integer SAMPLES = `CHAIN_SAMPLES;
  localparam integer TIMEOUT_CYCLES = 40 * SAMPLES;

  integer errors = 0;
  integer cycles;
  integer mode_errors;

  task check(input condition, input [8*80-1:0] message);
    if (!condition) begin
      errors = errors + 1;
      $display("%t FAIL: %0s", $time, message);
    end
  endtask

  // Check that the vectors were written for the RTL's sizes
  initial begin
    #1;
    check(dut.u_fft0.core.LOG2N == `CHAIN_LOG2N, "vectors for another FFT size");
    check(dut.u_fec0.core.FRAME_WORDS == `CHAIN_FRAME_WORDS, "vectors for another FEC frame");
    check(dut.u_fec0.core.OUT_WORDS == `CHAIN_OUT_WORDS, "vectors for another FEC output");
    check(samples_loaded(), "input or expected vectors missing");
  end

  function samples_loaded;
    samples_loaded = ^source0.samples[SAMPLES-1] !== 1'bx && ^source1.samples[SAMPLES-1] !== 1'bx
      && ^monitor0.expected[FRAMES*`CHAIN_OUT_WORDS-1] !== 1'bx
      && ^monitor1.expected[FRAMES*`CHAIN_OUT_WORDS-1] !== 1'bx;
  endfunction

  // Measure the periods of clk and clk_div2 from their rising edges
  task check_clocks(input real period);
    realtime first, second, third;
    begin
      @(posedge clk) first = $realtime;
      @(posedge clk) second = $realtime;
      @(posedge clk_div2) third = $realtime;
      @(posedge clk_div2) third = $realtime - third;
      check(second - first > period - 0.01 && second - first < period + 0.01,
            "clk does not have the selected source's period");
      check(third > 2 * period - 0.01 && third < 2 * period + 0.01,
            "clk_div2 does not have twice the period of clk");
    end
  endtask

  // Send every frame through both lanes and wait for every decoded frame
  task run_mode(input [8*4-1:0] mode, input real period);
    begin
      mode_errors = errors + monitor0.errors + monitor1.errors;
      monitor0.restart;
      monitor1.restart;
      check_clocks(period);
      repeat (20) @(negedge clk);
      fec_rst_n = 1'b1;
      repeat (8) @(negedge clk);
      check_on = 1'b1;
      fft_rst_n = 1'b1;
      stream_on = 1'b1;
      $display("%t %0s mode: streams on", $time, mode);

      cycles = 0;
      while ((monitor0.frames < FRAMES || monitor1.frames < FRAMES)
             && cycles < TIMEOUT_CYCLES) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      $display("%t %0s mode: %0d and %0d samples in, %0d and %0d frames decoded", $time, mode,
               position[0], position[1], monitor0.frames, monitor1.frames);
      check(position[0] == SAMPLES && position[1] == SAMPLES, "an FFT did not take every sample");
      check(monitor0.frames == FRAMES, "lane 0 decoded too few frames");
      check(monitor1.frames == FRAMES, "lane 1 decoded too few frames");

      // any further output is an extra frame
      repeat (400) @(negedge clk);
      mode_errors = errors + monitor0.errors + monitor1.errors - mode_errors;
      if (mode_errors == 0)
        $display("PASS chain %0s mode: %0d frames decoded on each lane as the models predict",
                 mode, FRAMES);
      else
        $display("FAIL chain %0s mode: %0d errors", mode, mode_errors);

      check_on = 1'b0;
      stream_on = 1'b0;
      fft_rst_n = 1'b0;
      fec_rst_n = 1'b0;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("chip_chain_tb: %0d FEC frames a lane from %0d samples", FRAMES, SAMPLES);
    repeat (4) @(posedge clk_func);
    div_rst_n = 1'b1;
    run_mode("func", 10.0);

    // Switch to the test clock while both clocks are low, partitions in reset
    @(negedge clk_func);
    while (clk_test !== 1'b0)
      @(negedge clk_func);
    test_mode = 1'b1;
    run_mode("test", 13.0);

    errors = errors + monitor0.errors + monitor1.errors;
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $fatal(1, "FAIL: %0d errors", errors);
  end

  // Stop a hung run
  initial begin
    #5000000;
    $display("FAIL chain: time-out");
    $fatal(1, "FAIL: time-out");
  end

endmodule
