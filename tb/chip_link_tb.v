// FFT to FEC link testbench
`timescale 1ns / 1ps

// Input stream into one FFT
module link_source #(
  parameter SEED = 1
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        enable,
  input  wire        full_rate,
  input  wire [15:0] frame,
  input  wire        in_ready,
  output reg         in_valid,
  output reg         in_sof,
  output reg  [31:0] in_data,
  output integer     accepted
);

  integer seed = SEED;
  integer position;
  reg     offered;

  initial begin
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_data  = 32'd0;
    position = 0;
    accepted = 0;
  end

  // Count the sample taken at this edge and offer the next one. Frames
  // restart at sample 0 after a reset, and a sample is always offered in the
  // first cycle after it.
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      position = (position + 1) % frame;
      accepted = accepted + 1;
    end
    if (rst)
      position = 0;
    offered  = enable && (rst || full_rate || ($random(seed) & 7) != 0);
    in_valid <= offered;
    in_sof   <= offered && position == 0;
    in_data  <= $random(seed);
  end

endmodule

// Checker of one link
module link_monitor #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        clk_div2,
  input  wire        fft_rst,
  input  wire        fft_common,
  input  wire        push,
  input  wire [64:0] push_word,
  input  wire        lnk_valid,
  input  wire [64:0] lnk_word,
  input  wire        lnk_ready,
  input  wire        in_valid,
  input  wire        in_ready,
  input  wire        fec_rst,
  input  wire        rx_valid,
  input  wire [64:0] rx_word
);

  localparam DEPTH = 1 << 16;

  reg [64:0] sent     [0:DEPTH-1];
  reg [64:0] captured [0:DEPTH-1];
  reg [64:0] queue    [0:DEPTH-1];
  integer sent_count = 0;
  integer captured_count = 0;
  integer queue_head = 0;
  integer queue_tail = 0;
  integer errors = 0;
  integer fft_first_accepts = 0;
  integer fec_first_transfers = 0;

  reg        last_fft_rst = 1'b1;
  reg        last_fec_rst = 1'b1;
  reg        fec_just_out = 1'b0;
  reg        held_valid = 1'b0;
  reg [64:0] held_word;

  task fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("%t lane %0d FAIL: %0s", $time, LANE, message);
    end
  endtask

  // Every check runs at the falling edge of clk, where every register of
  // both partitions is stable. clk_div2 is low there exactly when the last
  // rising edge of clk was not a common edge and the next one is.
  always @(negedge clk) begin : check
    reg next_common;
    next_common = !clk_div2;

    // link words change only at common edges, or when the FFT resets. While
    // the FEC is in reset, lnk_phase stays low and every edge looks common.
    if (next_common && held_valid !== 1'bx && lnk_valid !== 1'bx && last_fec_rst === 1'b0) begin
      if (lnk_valid !== held_valid && last_fft_rst === 1'b0)
        fail("lnk_valid changed at an edge that is not common");
      if (held_valid && lnk_valid && lnk_word !== held_word)
        fail("link word changed at an edge that is not common");
    end

    // FEC words captured at the common edge just passed
    if (clk_div2 && rx_valid === 1'b1) begin
      captured[captured_count] = rx_word;
      if (captured_count >= sent_count)
        fail("FEC captured a word that the FFT never sent");
      else if (rx_word !== sent[captured_count])
        fail("FEC captured a word other than the one the FFT sent");
      captured_count = captured_count + 1;
    end

    // no transfer while the logic behind a port is in reset
    if (fft_rst === 1'b1 && last_fft_rst === 1'b1 && in_ready !== 1'b0)
      fail("in_ready is high while the FFT is in reset");
    if (fft_rst === 1'b1 && last_fft_rst === 1'b1 && lnk_valid !== 1'b0)
      fail("lnk_valid is high while the FFT is in reset");
    if (fec_rst === 1'b1 && last_fec_rst === 1'b1 && clk_div2 && lnk_ready !== 1'b0)
      fail("lnk_ready is high while the FEC is in reset");

    // an input sample in the first cycle after the FFT's reset
    if (fft_rst === 1'b0 && last_fft_rst === 1'b1) begin
      if (in_valid === 1'b1 && in_ready === 1'b1)
        fft_first_accepts = fft_first_accepts + 1;
      else
        fail("no sample taken in the first cycle after the FFT's reset");
    end

    // a link transfer in the first FEC cycle after the FEC's reset, where
    // the FFT has a word waiting
    if (clk_div2 && fec_rst === 1'b0 && last_fec_rst === 1'b1)
      fec_just_out = 1'b1;
    if (next_common && fec_just_out) begin
      fec_just_out = 1'b0;
      if (lnk_valid === 1'b1) begin
        if (lnk_ready === 1'b1)
          fec_first_transfers = fec_first_transfers + 1;
        else
          fail("no link transfer in the first cycle after the FEC's reset");
      end
    end

    // FFT words sent at the coming edge, in the order the FFT queued them
    if (fft_common === 1'b1 && lnk_valid === 1'b1 && lnk_ready === 1'b1) begin
      sent[sent_count] = lnk_word;
      sent_count = sent_count + 1;
      if (queue_head == queue_tail)
        fail("FFT sent a word that it never queued");
      else begin
        if (lnk_word !== queue[queue_head])
          fail("FFT sent a word out of order or twice");
        queue_head = queue_head + 1;
      end
    end
    if (push === 1'b1) begin
      queue[queue_tail] = push_word;
      queue_tail = queue_tail + 1;
    end
    if (fft_rst === 1'b1)
      queue_head = queue_tail;

    held_valid = lnk_valid;
    held_word  = lnk_word;
    if (clk_div2)
      last_fec_rst = fec_rst;
    last_fft_rst = fft_rst;
  end

endmodule

module chip_link_tb;

  reg clk_func  = 1'b0;
  reg clk_test  = 1'b0;
  reg test_mode = 1'b0;
  reg fft_rst_n = 1'b0;
  reg fec_rst_n = 1'b0;
  reg div_rst_n = 1'b0;
  reg stream_on = 1'b0;
  reg full_rate = 1'b0;

  always #5.0 clk_func = ~clk_func;
  always #6.5 clk_test = ~clk_test;

  wire        in_valid [0:1];
  wire        in_sof   [0:1];
  wire [31:0] in_data  [0:1];
  wire        in_ready [0:1];
  integer     accepted [0:1];

  // The testbench's own samples replace the sources' while own_samples is set
  reg         own_samples = 1'b0;
  reg         own_valid [0:1];
  reg         own_sof   [0:1];
  reg  [31:0] own_data  [0:1];
  wire        pin_valid [0:1];
  wire        pin_sof   [0:1];
  wire [31:0] pin_data  [0:1];

  assign pin_valid[0] = own_samples ? own_valid[0] : in_valid[0];
  assign pin_sof[0]   = own_samples ? own_sof[0]   : in_sof[0];
  assign pin_data[0]  = own_samples ? own_data[0]  : in_data[0];
  assign pin_valid[1] = own_samples ? own_valid[1] : in_valid[1];
  assign pin_sof[1]   = own_samples ? own_sof[1]   : in_sof[1];
  assign pin_data[1]  = own_samples ? own_data[1]  : in_data[1];

  chip_small dut (
    .clk_func       (clk_func),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .fft_rst_n      (fft_rst_n),
    .fec_rst_n      (fec_rst_n),
    .div_rst_n      (div_rst_n),
    .fft0_in_valid  (pin_valid[0]),
    .fft0_in_sof    (pin_sof[0]),
    .fft0_in_data   (pin_data[0]),
    .fft0_in_ready  (in_ready[0]),
    .fft1_in_valid  (pin_valid[1]),
    .fft1_in_sof    (pin_sof[1]),
    .fft1_in_data   (pin_data[1]),
    .fft1_in_ready  (in_ready[1]),
    .fec0_out_valid (),
    .fec0_out_sof   (),
    .fec0_out_data  (),
    .fec1_out_valid (),
    .fec1_out_sof   (),
    .fec1_out_data  (),
    .probe_in       (1'b0),
    .probe_out      ()
  );

  wire clk      = dut.clk;
  wire clk_div2 = dut.clk_div2;

  // Sources and checkers, one per lane, with frames of the FFT's own length
  wire [15:0] frame = 1 << dut.u_fft0.core.LOG2N;

  link_source #(.SEED(11)) source0 (
    .clk(clk), .rst(dut.u_fft0.core.rst), .enable(stream_on), .full_rate(full_rate),
    .frame(frame), .in_ready(in_ready[0]),
    .in_valid(in_valid[0]), .in_sof(in_sof[0]), .in_data(in_data[0]), .accepted(accepted[0]));
  link_source #(.SEED(23)) source1 (
    .clk(clk), .rst(dut.u_fft1.core.rst), .enable(stream_on), .full_rate(full_rate),
    .frame(frame), .in_ready(in_ready[1]),
    .in_valid(in_valid[1]), .in_sof(in_sof[1]), .in_data(in_data[1]), .accepted(accepted[1]));

  link_monitor #(.LANE(0)) monitor0 (
    .clk(clk), .clk_div2(clk_div2),
    .fft_rst(dut.u_fft0.core.rst), .fft_common(dut.u_fft0.core.link.common),
    .push(dut.u_fft0.core.link.push),
    .push_word({dut.u_fft0.core.link.push_sof, dut.u_fft0.core.link.push_data}),
    .lnk_valid(dut.lnk0_valid), .lnk_word({dut.lnk0_sof, dut.lnk0_data}), .lnk_ready(dut.lnk0_ready),
    .in_valid(pin_valid[0]), .in_ready(in_ready[0]),
    .fec_rst(dut.u_fec0.core.rst), .rx_valid(dut.u_fec0.core.rx_valid),
    .rx_word({dut.u_fec0.core.rx_sof, dut.u_fec0.core.rx_data}));
  link_monitor #(.LANE(1)) monitor1 (
    .clk(clk), .clk_div2(clk_div2),
    .fft_rst(dut.u_fft1.core.rst), .fft_common(dut.u_fft1.core.link.common),
    .push(dut.u_fft1.core.link.push),
    .push_word({dut.u_fft1.core.link.push_sof, dut.u_fft1.core.link.push_data}),
    .lnk_valid(dut.lnk1_valid), .lnk_word({dut.lnk1_sof, dut.lnk1_data}), .lnk_ready(dut.lnk1_ready),
    .in_valid(pin_valid[1]), .in_ready(in_ready[1]),
    .fec_rst(dut.u_fec1.core.rst), .rx_valid(dut.u_fec1.core.rx_valid),
    .rx_word({dut.u_fec1.core.rx_sof, dut.u_fec1.core.rx_data}));

  // Offer own_left[i] samples on lane i at full rate, in frames of the FFT's
  // length, the first with in_sof
  integer own_left [0:1];
  integer own_taken [0:1];
  integer own_seed = 5;
  integer own_lane;

  initial
    for (own_lane = 0; own_lane < 2; own_lane = own_lane + 1) begin
      own_left[own_lane] = 0;
      own_taken[own_lane] = 0;
      own_valid[own_lane] = 1'b0;
      own_sof[own_lane] = 1'b0;
      own_data[own_lane] = 32'd0;
    end

  always @(posedge clk) begin : own_driver
    integer i;
    reg taken;
    for (i = 0; i < 2; i = i + 1) begin
      taken = own_samples && own_valid[i] && in_ready[i] === 1'b1;
      if (taken) begin
        own_left[i] = own_left[i] - 1;
        own_taken[i] = own_taken[i] + 1;
      end
      own_valid[i] <= own_samples && own_left[i] > 0;
      own_sof[i] <= own_samples && own_left[i] > 0 && own_taken[i] % frame == 0;
      if (taken || !own_valid[i])
        own_data[i] <= $random(own_seed);
    end
  end

  // Words that lane 0's FFT queues for the link
  integer pushed = 0;
  reg     first_push_sof = 1'b0;

  always @(negedge clk)
    if (dut.u_fft0.core.link.push === 1'b1) begin
      if (pushed == 0)
        first_push_sof = dut.u_fft0.core.link.push_sof;
      pushed = pushed + 1;
    end

  integer errors = 0;
  integer phase_sent;

  task check(input condition, input [8*80-1:0] message);
    if (!condition) begin
      errors = errors + 1;
      $display("%t FAIL: %0s", $time, message);
    end
  endtask

  // Run traffic and require link transfers on both lanes meanwhile
  task traffic(input integer cycles, input [8*40-1:0] name);
    integer before0, before1;
    begin
      before0 = monitor0.sent_count;
      before1 = monitor1.sent_count;
      repeat (cycles) @(negedge clk);
      $display("%t %0s: %0d and %0d words sent", $time, name,
               monitor0.sent_count - before0, monitor1.sent_count - before1);
      check(monitor0.sent_count - before0 >= 20 && monitor1.sent_count - before1 >= 20,
            "too few link transfers");
    end
  endtask

  // Wait for the falling edge of clk ahead of an even or odd rising edge
  task before_edge(input even);
    begin
      @(negedge clk);
      while (clk_div2 !== !even)
        @(negedge clk);
    end
  endtask

  // Reset one side alone in mid-traffic
  task reset_fft(input even, input [8*40-1:0] name);
    begin
      @(negedge clk);
      fft_rst_n = 1'b0;
      repeat (12) @(negedge clk);
      before_edge(even);
      fft_rst_n = 1'b1;
      traffic(400, name);
    end
  endtask

  task reset_fec(input [8*40-1:0] name);
    begin
      @(negedge clk);
      fec_rst_n = 1'b0;
      repeat (40) @(negedge clk);
      before_edge(1);
      fec_rst_n = 1'b1;
      traffic(400, name);
    end
  endtask

  // Wait for the falling edge of clk after the next rising edge of clk_div2
  task after_fec_edge;
    begin
      @(negedge clk);
      while (clk_div2 !== 1'b1)
        @(negedge clk);
    end
  endtask

  // Reset the FFT with rst_n low at one rising edge E of clk only, a few
  // cycles into the frame of zeros that follows a lone frame, which is
  // offered from the FFT's release. rst is then 1 from E+2 to E+3, and a
  // frame offered from the cycle after E+3 must be taken there.
  task reset_fft_one_edge(input [8*40-1:0] name);
    integer lane;
    begin
      own_samples = 1'b1;
      for (lane = 0; lane < 2; lane = lane + 1) begin
        own_taken[lane] = 0;
        own_left[lane] = frame;
      end
      while (own_left[0] != 0 || own_left[1] != 0)
        @(negedge clk);
      while (in_ready[0] !== 1'b0)
        @(negedge clk);
      repeat (2) @(negedge clk);
      check(in_ready[0] === 1'b0 && in_ready[1] === 1'b0 && own_valid[0] === 1'b0,
            "in_ready is not 0 a few cycles into the frame of zeros");
      check(dut.u_fft0.core.rst === 1'b0 && dut.u_fft0.core.rst_early === 1'b0,
            "the FFT is in reset before its one-edge reset");

      // rst_n low at the rising edge E between these two falling edges
      fft_rst_n = 1'b0;
      @(negedge clk);
      fft_rst_n = 1'b1;
      @(negedge clk);
      check(dut.u_fft0.core.rst_early === 1'b1 && dut.u_fft0.core.rst === 1'b0,
            "rst_early is not 1 alone after E+1");
      @(negedge clk);
      check(dut.u_fft0.core.rst === 1'b1, "rst is not 1 after E+2");
      check(in_ready[0] === 1'b0 && in_ready[1] === 1'b0, "in_ready is 1 while rst is 1");

      // offer a frame from the cycle after E+3
      pushed = 0;
      for (lane = 0; lane < 2; lane = lane + 1) begin
        own_taken[lane] = 0;
        own_left[lane] = frame;
      end
      @(negedge clk);
      check(dut.u_fft0.core.rst === 1'b0, "rst is still 1 after E+3");
      for (lane = 0; lane < 2; lane = lane + 1)
        if (!(pin_valid[lane] === 1'b1 && pin_sof[lane] === 1'b1 && in_ready[lane] === 1'b1)) begin
          errors = errors + 1;
          $display("%t lane %0d FAIL: %0s: in_ready is %b in the first cycle after rst is released, so the sample with in_sof offered there is not taken",
                   $time, lane, name, in_ready[lane]);
        end

      // the frame must come out whole, its first word marked
      repeat (60) @(negedge clk);
      check(own_left[0] == 0 && own_left[1] == 0, "the frame after the one-edge reset was not taken");
      check(pushed == frame / 2 && first_push_sof === 1'b1,
            "lane 0 did not queue the frame after the one-edge reset whole, with lnk_sof on its first word");
      own_samples = 1'b0;
      $display("%t %0s: %0d words queued, the first with lnk_sof %b", $time, name, pushed,
               first_push_sof);
    end
  endtask

  // Reset the FEC with rst_n low at one rising edge E of clk_div2 only, with
  // its deinterleaver full, lnk_ready 0 and the FFT holding a word. The bank
  // being read must be far from its end, so that it is still full when rst
  // takes hold. rst is then 1 from E+2 to E+3, and the word must cross at E+4.
  task reset_fec_one_edge(input [8*40-1:0] name);
    integer cycles;
    begin
      full_rate = 1'b1;
      cycles = 0;
      @(negedge clk);
      while (!(clk_div2 === 1'b0 && &dut.u_fec0.core.deint_full === 1'b1
               && dut.lnk0_ready === 1'b0 && dut.lnk0_valid === 1'b1
               && (!dut.u_fec0.core.reading
                   || dut.u_fec0.core.read_index < dut.u_fec0.core.FRAME_WORDS - 8))
             && cycles < 4000) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      check(cycles < 4000, "the FEC's deinterleaver never filled with lnk_ready 0");
      $display("%t %0s: deinterleaver full, lnk_ready 0 and a word waiting", $time, name);

      // rst_n low at the rising edge E of clk_div2 just ahead
      fec_rst_n = 1'b0;
      after_fec_edge;
      fec_rst_n = 1'b1;
      after_fec_edge;
      check(dut.u_fec0.core.rst_early === 1'b1 && dut.u_fec0.core.rst === 1'b0,
            "the FEC's rst_early is not 1 alone after E+1");
      after_fec_edge;
      check(dut.u_fec0.core.rst === 1'b1, "the FEC's rst is not 1 after E+2");
      check(&dut.u_fec0.core.deint_full === 1'b1, "a bank was freed before the FEC's rst took hold");
      check(dut.lnk0_ready === 1'b0, "lnk_ready is 1 while the FEC's rst is 1");
      after_fec_edge;
      check(dut.u_fec0.core.rst === 1'b0, "the FEC's rst is still 1 after E+3");
      check(|dut.u_fec0.core.deint_full === 1'b0, "deint_full is not clear after E+3");
      if (!(dut.lnk0_ready === 1'b1 && dut.lnk0_valid === 1'b1)) begin
        errors = errors + 1;
        $display("%t lane 0 FAIL: %0s: lnk_ready is %b in the first cycle after rst is released, so the waiting word does not cross there",
                 $time, name, dut.lnk0_ready);
      end
      after_fec_edge;
      check(dut.u_fec0.core.rx_valid === 1'b1, "the FEC did not capture a word at E+4");
      full_rate = 1'b0;
      traffic(400, name);
    end
  endtask

  task run_mode(input [8*8-1:0] mode);
    integer first_fft, first_fec;
    begin
      first_fft = monitor0.fft_first_accepts + monitor1.fft_first_accepts;
      first_fec = monitor0.fec_first_transfers + monitor1.fec_first_transfers;
      repeat (20) @(negedge clk);
      fec_rst_n = 1'b1;
      repeat (8) @(negedge clk);
      fft_rst_n = 1'b1;
      reset_fft_one_edge({mode, " FFT reset at one edge"});
      stream_on = 1'b1;
      traffic(600, {mode, " normal traffic"});
      reset_fft(1, {mode, " FFT reset, released at an even edge"});
      reset_fft(0, {mode, " FFT reset, released at an odd edge"});
      reset_fec({mode, " FEC reset"});
      reset_fft(0, {mode, " FFT reset again"});
      reset_fec({mode, " FEC reset again"});
      reset_fec_one_edge({mode, " FEC reset at one edge"});
      check(monitor0.fft_first_accepts + monitor1.fft_first_accepts - first_fft == 2 * 5,
            "missed a sample in the first cycle after an FFT reset");
      check(monitor0.fec_first_transfers + monitor1.fec_first_transfers - first_fec == 2 * 3,
            "missed a link transfer in the first cycle after an FEC reset");
    end
  endtask

  initial begin
    $display("chip_link_tb: functional clock");
    repeat (4) @(posedge clk_func);
    div_rst_n = 1'b1;
    run_mode("func");

    // Switch to the test clock while both clocks are low, partitions in reset
    $display("chip_link_tb: test clock");
    stream_on = 1'b0;
    fft_rst_n = 1'b0;
    fec_rst_n = 1'b0;
    @(negedge clk_func);
    while (clk_test !== 1'b0)
      @(negedge clk_func);
    test_mode = 1'b1;
    run_mode("test");

    // Let the last words arrive
    stream_on = 1'b0;
    repeat (40) @(negedge clk);
    check(monitor0.captured_count == monitor0.sent_count, "lane 0 lost words at the end");
    check(monitor1.captured_count == monitor1.sent_count, "lane 1 lost words at the end");
    check(accepted[0] > 1000 && accepted[1] > 1000, "too few input samples taken");
    errors = errors + monitor0.errors + monitor1.errors;
    $display("chip_link_tb: %0d and %0d words sent, %0d and %0d captured, %0d and %0d samples in",
             monitor0.sent_count, monitor1.sent_count, monitor0.captured_count,
             monitor1.captured_count, accepted[0], accepted[1]);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $fatal(1, "FAIL: %0d errors", errors);
  end

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
