// FFT to FEC chain testbench
`timescale 1ns / 1ps
`include "chain_vectors.vh"

// Input frames into one FFT, with random gaps or at full rate
module chain_source #(
  parameter SEED = 1,
  parameter INPUT = "lane0_input.hex",
  parameter RESET_INPUT = "lane0_reset_input.hex"
) (
  input  wire        clk,
  input  wire        enable,
  input  wire        full_rate,
  input  wire        fft_rst,
  input  integer     first,
  input  integer     length,
  input  integer     resume,
  input  wire        in_ready,
  output reg         in_valid,
  output reg         in_sof,
  output reg  [31:0] in_data,
  output integer     position,
  output integer     cut_at
);

  localparam integer SAMPLES = `CHAIN_SAMPLES;
  localparam integer N = 1 << `CHAIN_LOG2N;
  localparam integer CODEBLOCK = 2 * `CHAIN_FRAME_WORDS;
  localparam integer RESET_SAMPLES = `CHAIN_RESET_RUNS * `CHAIN_RESET_CODEBLOCKS * CODEBLOCK;

  reg [31:0] samples [0:SAMPLES+RESET_SAMPLES-1];
  integer    seed = SEED;
  reg        offered;

  initial begin
    $readmemh(INPUT, samples, 0, SAMPLES - 1);
    $readmemh(RESET_INPUT, samples, SAMPLES, SAMPLES + RESET_SAMPLES - 1);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = 32'd0;
    position = 0;
    cut_at = -1;
  end

  // Count the sample taken at this edge and offer the next one
  always @(posedge clk) begin
    if (in_valid && in_ready)
      position = position + 1;
    if (!enable && !in_valid)
      position = 0;

    // go on from the codeblock given once an FFT reset takes hold
    if (enable && fft_rst === 1'b1 && resume >= 0 && position != resume) begin
      cut_at = position;
      position = resume;
    end

    offered = enable && position < length && (full_rate || ($random(seed) & 7) != 0);
    in_valid <= offered;
    in_sof <= offered && position % N == 0;
    in_data <= offered ? samples[first + position] : 32'd0;
  end

endmodule

// Checker of one lane's decoded frames against the codeblocks of a run
module chain_monitor #(
  parameter LANE = 0,
  parameter EXPECTED = "lane0_expected.hex",
  parameter RESET_EXPECTED = "lane0_reset_expected.hex"
) (
  input  wire        clk_div2,
  input  wire        enable,
  input  wire        fec_rst,
  input  wire        out_valid,
  input  wire        out_sof,
  input  wire [15:0] out_data
);

  localparam integer FRAMES = `CHAIN_FEC_FRAMES;
  localparam integer WORDS = `CHAIN_OUT_WORDS;
  localparam integer TOTAL = FRAMES + `CHAIN_RESET_RUNS * `CHAIN_RESET_CODEBLOCKS;

  reg [15:0] expected [0:TOTAL*WORDS-1];
  reg [15:0] received [0:WORDS-1];
  reg        losable  [0:TOTAL-1];
  reg        forbidden [0:TOTAL-1];

  // The run's codeblocks are count entries of expected from first on, and
  // next is the first of them not yet decoded or lost.
  integer first = 0;
  integer count = FRAMES;
  integer next = 0;
  integer frames = 0;
  integer lost = 0;
  integer position = -1;
  integer errors = 0;
  integer shown = 0;

  initial begin
    $readmemh(EXPECTED, expected, 0, FRAMES * WORDS - 1);
    $readmemh(RESET_EXPECTED, expected, FRAMES * WORDS, TOTAL * WORDS - 1);
  end

  // Show the first ten failures of each run
  task fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      shown = shown + 1;
      if (shown <= 10)
        $display("%t lane %0d FAIL: %0s", $time, LANE, message);
    end
  endtask

  task restart(input integer run_first, input integer run_count);
    integer j;
    begin
      first = run_first;
      count = run_count;
      next = 0;
      frames = 0;
      lost = 0;
      position = -1;
      shown = 0;
      for (j = 0; j < TOTAL; j = j + 1) begin
        losable[j] = 1'b0;
        forbidden[j] = 1'b0;
      end
    end
  endtask

  // Let the codeblocks from one to last go missing
  task allow_loss(input integer one, input integer last);
    integer j;
    for (j = one; j <= last; j = j + 1)
      losable[j] = 1'b1;
  endtask

  // Require a codeblock to give no output. A frame that took part of it
  // and part of the next can decode to its data when most of its words
  // are there, and that frame must fail.
  task forbid(input integer codeblock);
    begin
      losable[codeblock] = 1'b1;
      forbidden[codeblock] = 1'b1;
    end
  endtask

  function same_as(input integer codeblock);
    integer k;
    begin
      same_as = 1'b1;
      for (k = 0; k < WORDS; k = k + 1)
        if (received[k] !== expected[(first + codeblock) * WORDS + k])
          same_as = 1'b0;
    end
  endfunction

  // Find the codeblock that a whole output frame decodes, among those still
  // due and in order, so that a frame from the wrong words never passes
  task match_frame;
    integer j, k, match;
    begin
      match = -1;
      for (j = next; j < count && match < 0; j = j + 1)
        if (same_as(j))
          match = j;

      for (j = 0; j < count; j = j + 1)
        if (forbidden[j] && same_as(j)) begin
          fail("output frame decodes to a codeblock that never reached the FEC whole");
          if (shown <= 10)
            $display("  it decodes to codeblock %0d", j);
          match = -2;
        end

      if (match == -1) begin
        fail(next < count ? "output frame is not the decoded data of a codeblock still due"
                          : "output frame after the last codeblock");
        for (j = 0; j < next && shown <= 10; j = j + 1)
          if (same_as(j))
            $display("  it repeats codeblock %0d", j);
        for (k = 0; k < WORDS && next < count && shown <= 10; k = k + 1)
          $display("  word %0d: got %h, codeblock %0d decodes to %h", k, received[k], next,
                   expected[(first + next) * WORDS + k]);
      end else if (match >= 0) begin
        for (j = next; j < match; j = j + 1)
          if (losable[j]) begin
            lost = lost + 1;
            $display("%t lane %0d: codeblock %0d lost to the reset", $time, LANE, j);
          end else begin
            fail("a codeblock that must decode is missing from the output");
            if (shown <= 10)
              $display("  codeblock %0d is missing, codeblock %0d decoded after it", j, match);
          end
        next = match + 1;
        frames = frames + 1;
        $display("%t lane %0d: codeblock %0d decoded", $time, LANE, match);
      end
    end
  endtask

  // Outputs change after the rising edge, so check them at the falling one.
  // An FEC reset drops the output frame in progress.
  always @(negedge clk_div2)
    if (enable) begin
      if (fec_rst === 1'b1) begin
        if (position >= 0)
          $display("%t lane %0d: output frame cut by the FEC reset", $time, LANE);
        position = -1;
      end else if (out_valid === 1'bx || out_valid === 1'b1 && ^{out_sof, out_data} === 1'bx)
        fail("unknown value on the output");
      else if (out_valid) begin
        if (out_sof) begin
          if (position >= 0)
            fail("output frame cut short");
          position = 0;
        end else if (position < 0)
          fail("output word outside a frame");

        if (position >= 0) begin
          received[position] = out_data;
          position = position + 1;
          if (position == WORDS) begin
            match_frame;
            position = -1;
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
  integer     cut_at   [0:1];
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

  // Run settings shared by both lanes
  reg     full_rate = 1'b0;
  integer first_sample = 0;
  integer run_samples = 0;
  integer resume = -1;

  chain_source #(.SEED(11), .INPUT("lane0_input.hex"), .RESET_INPUT("lane0_reset_input.hex")) source0 (
    .clk(clk), .enable(stream_on), .full_rate(full_rate), .fft_rst(dut.u_fft0.core.rst),
    .first(first_sample), .length(run_samples), .resume(resume), .in_ready(in_ready[0]),
    .in_valid(in_valid[0]), .in_sof(in_sof[0]), .in_data(in_data[0]),
    .position(position[0]), .cut_at(cut_at[0]));
  chain_source #(.SEED(23), .INPUT("lane1_input.hex"), .RESET_INPUT("lane1_reset_input.hex")) source1 (
    .clk(clk), .enable(stream_on), .full_rate(full_rate), .fft_rst(dut.u_fft1.core.rst),
    .first(first_sample), .length(run_samples), .resume(resume), .in_ready(in_ready[1]),
    .in_valid(in_valid[1]), .in_sof(in_sof[1]), .in_data(in_data[1]),
    .position(position[1]), .cut_at(cut_at[1]));

  chain_monitor #(.LANE(0), .EXPECTED("lane0_expected.hex"),
                  .RESET_EXPECTED("lane0_reset_expected.hex")) monitor0 (
    .clk_div2(clk_div2), .enable(check_on), .fec_rst(dut.u_fec0.core.rst),
    .out_valid(out_valid[0]), .out_sof(out_sof[0]), .out_data(out_data[0]));
  chain_monitor #(.LANE(1), .EXPECTED("lane1_expected.hex"),
                  .RESET_EXPECTED("lane1_reset_expected.hex")) monitor1 (
    .clk_div2(clk_div2), .enable(check_on), .fec_rst(dut.u_fec1.core.rst),
    .out_valid(out_valid[1]), .out_sof(out_sof[1]), .out_data(out_data[1]));

  localparam integer FRAMES = `CHAIN_FEC_FRAMES;
  localparam integer SAMPLES = `CHAIN_SAMPLES;
  localparam integer N = 1 << `CHAIN_LOG2N;
  localparam integer FRAME_WORDS = `CHAIN_FRAME_WORDS;
  localparam integer CODEBLOCK = 2 * FRAME_WORDS;
  localparam integer CODEBLOCKS = `CHAIN_RESET_CODEBLOCKS;
  localparam integer RUN_SAMPLES = CODEBLOCKS * CODEBLOCK;

  // The reset of one side lands in this codeblock of its run, counted from 0
  localparam integer CUT = 2;

  integer errors = 0;
  integer cycles;
  integer mode_errors;
  integer run_errors;
  integer lane;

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
    integer last_sample, last_word;
    begin
      last_sample = SAMPLES + `CHAIN_RESET_RUNS * RUN_SAMPLES - 1;
      last_word = monitor0.TOTAL * `CHAIN_OUT_WORDS - 1;
      samples_loaded = ^source0.samples[SAMPLES-1] !== 1'bx && ^source1.samples[SAMPLES-1] !== 1'bx
        && ^source0.samples[last_sample] !== 1'bx && ^source1.samples[last_sample] !== 1'bx
        && ^monitor0.expected[FRAMES*`CHAIN_OUT_WORDS-1] !== 1'bx
        && ^monitor1.expected[FRAMES*`CHAIN_OUT_WORDS-1] !== 1'bx
        && ^monitor0.expected[last_word] !== 1'bx && ^monitor1.expected[last_word] !== 1'bx;
    end
  endfunction

  // Link words that lane 0's FEC has captured in this run
  integer captured = 0;
  always @(negedge clk_div2)
    if (stream_on && dut.u_fec0.core.rx_valid === 1'b1)
      captured = captured + 1;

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

  // Start a run from both sides in reset, releasing the FEC first. A run
  // with a reset takes the next set of clean codeblocks at full rate.
  task start_run(input integer set);
    begin
      run_errors = errors + monitor0.errors + monitor1.errors;
      if (set < 0) begin
        monitor0.restart(0, FRAMES);
        monitor1.restart(0, FRAMES);
        first_sample = 0;
        run_samples = SAMPLES;
        full_rate = 1'b0;
      end else begin
        monitor0.restart(FRAMES + set * CODEBLOCKS, CODEBLOCKS);
        monitor1.restart(FRAMES + set * CODEBLOCKS, CODEBLOCKS);
        first_sample = SAMPLES + set * RUN_SAMPLES;
        run_samples = RUN_SAMPLES;
        full_rate = 1'b1;
      end
      resume = -1;
      repeat (20) @(negedge clk);
      fec_rst_n = 1'b1;
      repeat (8) @(negedge clk);
      captured = 0;
      check_on = 1'b1;
      fft_rst_n = 1'b1;
      stream_on = 1'b1;
    end
  endtask

  // Wait for the last codeblock of the run on both lanes, then for any
  // extra frame, and put both sides back in reset. Each lane must decode
  // from least to most codeblocks.
  task finish_run(input [8*64-1:0] name, input integer least, input integer most);
    begin
      cycles = 0;
      while ((monitor0.next < monitor0.count || monitor1.next < monitor1.count)
             && cycles < 40 * run_samples) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      $display("%t %0s: %0d and %0d samples in, %0d and %0d codeblocks decoded, %0d and %0d lost",
               $time, name, position[0], position[1], monitor0.frames, monitor1.frames,
               monitor0.lost, monitor1.lost);
      check(position[0] == run_samples && position[1] == run_samples,
            "an FFT did not take every sample");
      check(monitor0.next == monitor0.count, "lane 0 did not decode its last codeblock");
      check(monitor1.next == monitor1.count, "lane 1 did not decode its last codeblock");
      check(monitor0.frames >= least && monitor0.frames <= most
            && monitor1.frames >= least && monitor1.frames <= most,
            "a lane decoded too few or too many codeblocks");

      // any further output is an extra frame
      repeat (400) @(negedge clk);
      run_errors = errors + monitor0.errors + monitor1.errors - run_errors;
      if (run_errors == 0)
        $display("PASS chain %0s: %0d and %0d codeblocks decoded as the models predict",
                 name, monitor0.frames, monitor1.frames);
      else
        $display("FAIL chain %0s: %0d errors", name, run_errors);

      check_on = 1'b0;
      stream_on = 1'b0;
      fft_rst_n = 1'b0;
      fec_rst_n = 1'b0;
    end
  endtask

  // Every frame through both lanes with random gaps
  task run_stream(input [8*4-1:0] mode);
    begin
      start_run(-1);
      $display("%t %0s mode: streams on", $time, mode);
      finish_run({mode, " mode"}, FRAMES, FRAMES);
    end
  endtask

  // Reset the FFT alone, for hold clk cycles, and go on with the codeblock
  // after the cut one from the first cycle after the FFT's reset. The reset
  // comes either as the FFT takes the second sample of the cut codeblock's
  // last FFT frame, or once lane 0's FEC has captured a little over two FFT
  // frames of it, when the FFT has begun the next codeblock, which is then
  // sent again. The cut codeblock must give no output frame at all, and
  // every other codeblock must decode.
  task run_fft_reset(input [8*4-1:0] mode, input integer set, input integer hold,
                     input in_fec);
    reg [8*64-1:0] name;
    begin
      name = in_fec ? {mode, " mode, FFT reset, two FFT frames in the FEC"}
                    : {mode, " mode, FFT reset in the last FFT frame"};
      start_run(set);
      if (in_fec)
        while (captured < CUT * FRAME_WORDS + 2 * (N / 2) + 1 && stream_on)
          @(negedge clk);
      else
        while (position[0] < CUT * CODEBLOCK + 3 * N + 1 && stream_on)
          @(negedge clk);
      $display("%t %0s: reset for %0d cycles with %0d samples of codeblock %0d in and %0d words of it captured",
               $time, name, hold, position[0] - CUT * CODEBLOCK, CUT, captured - CUT * FRAME_WORDS);
      resume = (CUT + 1) * CODEBLOCK;
      fft_rst_n = 1'b0;
      repeat (hold) @(negedge clk);
      fft_rst_n = 1'b1;

      // the next codeblock's first sample goes in the first cycle after rst
      while (dut.u_fft0.core.rst !== 1'b1)
        @(negedge clk);
      while (dut.u_fft0.core.rst !== 1'b0)
        @(negedge clk);
      for (lane = 0; lane < 2; lane = lane + 1) begin
        if (in_fec)
          check(cut_at[lane] > (CUT + 1) * CODEBLOCK && cut_at[lane] < (CUT + 1) * CODEBLOCK + N,
                "the FFT reset does not come in the first FFT frame after the cut codeblock");
        else
          check(cut_at[lane] > CUT * CODEBLOCK + 3 * N && cut_at[lane] < (CUT + 1) * CODEBLOCK,
                "the FFT reset does not come in the last FFT frame of the cut codeblock");
        check(position[lane] == (CUT + 1) * CODEBLOCK && in_valid[lane] === 1'b1
              && in_sof[lane] === 1'b1 && in_ready[lane] === 1'b1,
              "the next codeblock does not start in the first cycle after the FFT reset");
      end
      monitor0.forbid(CUT);
      monitor1.forbid(CUT);

      finish_run(name, CODEBLOCKS - 1, CODEBLOCKS - 1);
    end
  endtask

  // Reset the FEC alone, for hold clk cycles, while the FFT sends the second
  // FFT frame of a codeblock. That codeblock must give no output. Earlier
  // ones that have not left the FEC may be lost, and every codeblock whose
  // first sample enters the FFT after the reset must decode.
  task run_fec_reset(input [8*4-1:0] mode, input integer set, input integer hold);
    integer after [0:1];
    begin
      start_run(set);
      while (captured < CUT * FRAME_WORDS + N / 2 + 2 && stream_on)
        @(negedge clk);
      for (lane = 0; lane < 2; lane = lane + 1)
        after[lane] = (position[lane] + CODEBLOCK - 1) / CODEBLOCK;
      $display("%t %0s mode, FEC reset: reset for %0d cycles with %0d words of codeblock %0d captured, codeblocks %0d to %0d must decode",
               $time, mode, hold, captured - CUT * FRAME_WORDS, CUT, after[0], CODEBLOCKS - 1);
      check(after[0] == CUT + 1 && after[1] == CUT + 1,
            "the FEC reset does not come while the FFT takes the codeblock");
      monitor0.allow_loss(monitor0.next, CUT - 1);
      monitor1.allow_loss(monitor1.next, CUT - 1);
      monitor0.forbid(CUT);
      monitor1.forbid(CUT);
      fec_rst_n = 1'b0;
      repeat (hold) @(negedge clk);
      fec_rst_n = 1'b1;

      finish_run({mode, " mode, FEC reset"}, CODEBLOCKS - after[0], CODEBLOCKS);
    end
  endtask

  task run_mode(input [8*4-1:0] mode, input real period, input integer fft_hold,
                input integer fec_hold);
    begin
      mode_errors = errors;
      check_clocks(period);
      if (errors == mode_errors)
        $display("PASS chain %0s mode clocks: clk at %0.1f ns and clk_div2 at twice that", mode,
                 period);
      else
        $display("FAIL chain %0s mode clocks", mode);
      run_stream(mode);
      run_fft_reset(mode, 0, fft_hold, 1'b0);
      run_fft_reset(mode, 1, fft_hold, 1'b1);
      run_fec_reset(mode, 2, fec_hold);
    end
  endtask

  // FFT resets of 2 and 5 clk cycles, FEC resets of one and three clk_div2
  // edges
  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("chip_chain_tb: %0d FEC frames a lane from %0d samples, then %0d runs of %0d codeblocks",
             FRAMES, SAMPLES, `CHAIN_RESET_RUNS, CODEBLOCKS);
    repeat (4) @(posedge clk_func);
    div_rst_n = 1'b1;
    run_mode("func", 10.0, 2, 2);

    // Switch to the test clock while both clocks are low, partitions in reset
    @(negedge clk_func);
    while (clk_test !== 1'b0)
      @(negedge clk_func);
    test_mode = 1'b1;
    run_mode("test", 13.0, 5, 6);

    errors = errors + monitor0.errors + monitor1.errors;
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $fatal(1, "FAIL: %0d errors", errors);
  end

  // Stop a hung run
  initial begin
    #10000000;
    $display("FAIL chain: time-out");
    $fatal(1, "FAIL: time-out");
  end

endmodule
