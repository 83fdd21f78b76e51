// FEC partition testbench
`timescale 1ns/1ps

`ifndef DUT
`define DUT fec_part
`endif

module fec_part_tb;

  localparam integer MAX_FRAMES = 256;
  localparam integer MAX_WORDS = 65536;
  localparam integer MAX_ROWS = 1024;

  // frame kinds in kinds.hex, as tests/models/fec_model.py codes them
  localparam integer KIND_SPLIT = 7;
  localparam integer KIND_CUT = 9;
  localparam integer KIND_CUT_LATE = 10;

  // Clocks, clk_div2 rising at every other clk edge

  reg clk = 1'b0;
  reg clk_div2 = 1'b0;

  always begin
    #0.5 clk = 1'b1;
    clk_div2 = ~clk_div2;
    #0.5 clk = 1'b0;
  end

  // Design under test

  reg         fft_rst_n = 1'b0;
  reg         fec_rst_n = 1'b0;
  reg         lnk_valid = 1'b0;
  reg         lnk_sof = 1'b0;
  reg  [63:0] lnk_data = 64'd0;
  wire        lnk_ready;
  wire        lnk_phase;
  wire        out_valid;
  wire        out_sof;
  wire [15:0] out_data;

  `DUT dut (
    .clk(clk_div2), .rst_n(fec_rst_n),
    .lnk_valid(lnk_valid), .lnk_sof(lnk_sof), .lnk_data(lnk_data),
    .lnk_ready(lnk_ready), .lnk_phase(lnk_phase),
    .out_valid(out_valid), .out_sof(out_sof), .out_data(out_data));

  // Vectors

  reg [31:0] params [0:10];
  reg [63:0] words [0:MAX_WORDS-1];
  reg        sofs [0:MAX_WORDS-1];
  reg [15:0] lengths [0:MAX_FRAMES-1];
  reg [7:0]  kinds [0:MAX_FRAMES-1];
  reg [15:0] rows [0:MAX_WORDS-1];
  reg [1:0]  flags [0:MAX_ROWS-1];
  reg [15:0] expected [0:MAX_ROWS*32-1];

  integer frame_words, out_words, frame_count, slot, row_count;
  integer errors = 0;
  integer pipeline_frames;

  task fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("[%0t] ERROR: %0s", $time, message);
    end
  endtask

  task check_param(input [8*24-1:0] name, input integer value, input integer want);
    if (value != want) begin
      $display("ERROR: vectors have %0s = %0d, the design %0d", name, want, value);
      errors = errors + 1;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $readmemh("params.hex", params);
    frame_words = params[5];
    out_words = params[7];
    frame_count = params[8];
    slot = params[9];
    row_count = params[10];
    if (params[10] === 32'bx || frame_count * slot > MAX_WORDS || frame_count > MAX_FRAMES
        || row_count > MAX_ROWS || out_words > 32) begin
      $display("ERROR: vectors missing or too large");
      $display("FAIL");
      $fatal(1);
    end
    $readmemh("words.hex", words, 0, frame_count * slot - 1);
    $readmemh("sofs.hex", sofs, 0, frame_count * slot - 1);
    $readmemh("lengths.hex", lengths, 0, frame_count - 1);
    $readmemh("kinds.hex", kinds, 0, frame_count - 1);
    $readmemh("rows.hex", rows, 0, frame_count * slot - 1);
    $readmemh("flags.hex", flags, 0, row_count - 1);
    $readmemh("expected.hex", expected, 0, row_count * out_words - 1);
    check_param("K", dut.core.K, params[0]);
    check_param("G0", dut.core.G0, params[1]);
    check_param("G1", dut.core.G1, params[2]);
    check_param("SOFT_BITS", dut.core.SOFT_BITS, params[3]);
    check_param("SOFT_SHIFT", dut.core.SOFT_SHIFT, params[4]);
    check_param("FRAME_WORDS", dut.core.FRAME_WORDS, params[5]);
    check_param("INTERLEAVE_COLUMNS", dut.core.INTERLEAVE_COLUMNS, params[6]);
    check_param("OUT_WORDS", dut.core.OUT_WORDS, params[7]);
    pipeline_frames = dut.core.DEINT_BANKS + dut.core.SURVIVOR_BANKS + 1;
    $display("fec tb: %0d source frames, FEC frames of %0d words, %0d output words a frame",
             frame_count, frame_words, out_words);
  end

  // FFT side of the link, on clk

  reg [2:0] fft_sync;
  reg       phase_seen;
  wire      fft_rst = ~fft_sync[2];
  wire      common = lnk_phase === phase_seen;
  wire      transfer = common && lnk_valid && lnk_ready === 1'b1;

  integer source_frame = 0;
  integer source_word = 0;
  integer link_frame = 0;
  integer link_word = 0;
  integer gap_percent = 0;
  reg     source_on = 1'b0;
  reg     hold_at_frame = 1'b0;

  integer fec_epoch = 0;
  integer since_release = 100;
  integer expect_row [0:MAX_ROWS-1];
  integer expect_epoch [0:MAX_ROWS-1];
  integer expect_frame [0:MAX_ROWS-1];
  integer expect_word [0:MAX_ROWS-1];
  integer expect_tail = 0;
  integer link_words = 0;
  integer stalls = 0;
  reg [63:0] fft_log [0:MAX_WORDS-1];

  integer frame_epoch = 0;
  integer frame_taken = 0;
  integer frame_start;
  reg     frame_reopened = 1'b0;
  reg     expect_reopened [0:MAX_ROWS-1];

  // frames dropped by a sof, and words before the first sof after an FEC reset
  integer frames_dropped = 0;
  integer fft_reset_drops = 0;
  reg     fft_reset_open = 1'b0;
  reg     sof_since_release = 1'b1;
  integer words_skipped = 0;

  // first-transfer checks after each reset
  reg     fft_was_reset = 1'b1;
  integer fft_commons = -1;
  integer fft_first_checks = 0;

  // Frame the words as the FEC must. Every sof word opens a frame and drops
  // the one still open, a frame takes exactly frame_words words, and an FEC
  // reset closes it. The model has decoded every frame that the stream
  // completes, and none that a sof drops.
  task record_transfer;
    begin
      fft_log[link_words] = lnk_data;
      link_words = link_words + 1;
      if (frame_epoch != fec_epoch) begin
        frame_epoch = fec_epoch;
        frame_taken = 0;
        sof_since_release = 1'b0;
      end

      if (lnk_sof) begin
        if (frame_taken > 0) begin
          frames_dropped = frames_dropped + 1;
          if (fft_reset_open)
            fft_reset_drops = fft_reset_drops + 1;
          $display("[%0t] frame from source frame %0d word %0d dropped after %0d words by the sof of frame %0d",
                   $time, frame_start / slot, frame_start % slot, frame_taken, link_frame);
        end
        frame_reopened = frame_taken > 0;
        frame_start = link_frame * slot + link_word;
        frame_taken = 0;
        fft_reset_open = 1'b0;
        sof_since_release = 1'b1;
      end else if (frame_taken == 0 && !sof_since_release)
        words_skipped = words_skipped + 1;

      if (frame_taken > 0 || lnk_sof)
        frame_taken = frame_taken + 1;
      if (frame_taken == frame_words) begin
        frame_taken = 0;
        if (rows[frame_start] === 16'hffff || expect_tail == MAX_ROWS)
          fail("frame that the model has not decoded");
        else begin
          // a reset only closes frames, so the model sees every drop that the bench does
          if (frame_reopened && flags[rows[frame_start]][0] !== 1'b1)
            fail("frame opened on a dropping sof that the model did not drop");
          expect_row[expect_tail] = rows[frame_start];
          expect_epoch[expect_tail] = fec_epoch;
          expect_frame[expect_tail] = frame_start / slot;
          expect_word[expect_tail] = frame_start % slot;
          expect_reopened[expect_tail] = frame_reopened;
          expect_tail = expect_tail + 1;
        end
      end
    end
  endtask

  task load_word;
    begin
      if (source_on && source_frame < frame_count
          && !(hold_at_frame && source_word == 0 && sofs[source_frame * slot])
          && $urandom % 100 >= gap_percent) begin
        lnk_valid <= 1'b1;
        lnk_sof <= sofs[source_frame * slot + source_word];
        lnk_data <= words[source_frame * slot + source_word];
        link_frame = source_frame;
        link_word = source_word;
        source_word = source_word + 1;
        if (source_word == lengths[source_frame]) begin
          source_word = 0;
          source_frame = source_frame + 1;
        end
      end else begin
        lnk_valid <= 1'b0;
        lnk_sof <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    fft_sync <= {fft_sync[1:0], fft_rst_n};
    phase_seen <= lnk_phase;

    if (transfer)
      record_transfer;
    if (common && lnk_valid && !lnk_ready && fec_rst_n && !fft_rst)
      stalls = stalls + 1;

    // the word loaded at the first common edge out of reset must go at the next one
    if (!fft_rst && fft_was_reset && source_on) begin
      fft_was_reset = 1'b0;
      fft_commons = fec_rst_n && since_release > 4 ? 0 : -1;
    end
    if (!fft_rst && common && fft_commons >= 0) begin
      if (fft_commons == 1) begin
        if (!transfer)
          fail("no transfer in the first cycle after FFT reset");
        else
          fft_first_checks = fft_first_checks + 1;
        fft_commons = -1;
      end else
        fft_commons = fft_commons + 1;
    end

    if (fft_rst) begin
      // the scenario empties the link first, so the words sent stay the model's stream
      if (lnk_valid && !transfer)
        fail("FFT reset with a word on the link");
      lnk_valid <= 1'b0;
      lnk_sof <= 1'b0;
      fft_was_reset = 1'b1;
    end else begin
      if (common && (!lnk_valid || lnk_ready))
        load_word;
    end
  end

  // FEC side of the link, on clk_div2

  reg [63:0] fec_log [0:MAX_WORDS-1];
  integer fec_words = 0;
  integer reset_cycles = 0;
  reg     phase_before;
  reg     fec_first_pending = 1'b0;
  integer fec_first_checks = 0;

  always @(posedge clk_div2) begin
    if (lnk_valid && lnk_ready === 1'b1) begin
      fec_log[fec_words] = lnk_data;
      fec_words = fec_words + 1;
    end

    if (!fec_rst_n) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles > 4 && (lnk_ready !== 1'b0 || lnk_phase !== 1'b0 || out_valid !== 1'b0))
        fail("link or output active while the FEC is in reset");
    end else begin
      reset_cycles = 0;
      since_release = since_release + 1;
      if (since_release > 3 && lnk_phase === phase_before)
        fail("lnk_phase did not toggle");
      if (since_release > 4 && lnk_ready === 1'bx)
        fail("lnk_ready unknown");
    end
    phase_before = lnk_phase;

    // the word waiting at release must go at the first edge with lnk_ready high
    if (fec_first_pending && fec_rst_n && lnk_ready === 1'b1) begin
      fec_first_pending = 1'b0;
      if (!lnk_valid)
        fail("no word waiting after FEC reset");
      else if (since_release > 4)
        fail("lnk_ready rose late after FEC reset");
      else
        fec_first_checks = fec_first_checks + 1;
    end
  end

  // Output checker

  integer expect_head = 0;
  integer out_row = -1;
  integer out_position = 0;
  integer frames_checked = 0;
  integer last_checked = -1;
  integer reopened_frames = 0;
  integer lost_to_reset = 0;
  integer cut_outputs = 0;
  integer idle_cycles = 0;
  realtime last_reset = -1.0e9;
  realtime sof_time = 0.0;

  // a reset asserted a few cycles before a sof takes hold after it
  always @(negedge fec_rst_n)
    last_reset = $realtime;

  always @(posedge clk_div2) begin
    idle_cycles = out_valid === 1'b1 ? 0 : idle_cycles + 1;
    if (fec_rst_n && since_release > 4 && (out_valid === 1'bx || (out_valid && ^{out_sof, out_data} === 1'bx)))
      fail("unknown value on the output");
    if (out_valid === 1'b1) begin
      if (out_sof) begin
        if (out_row >= 0) begin
          if (last_reset > sof_time - 10.0)
            cut_outputs = cut_outputs + 1;
          else
            fail("output frame cut short");
        end
        sof_time = $realtime;
        while (expect_head < expect_tail && expect_epoch[expect_head] < fec_epoch) begin
          expect_head = expect_head + 1;
          lost_to_reset = lost_to_reset + 1;
        end
        if (expect_head == expect_tail) begin
          fail("output frame with no frame sent");
          out_row = -1;
        end else begin
          out_row = expect_row[expect_head];
          out_position = 0;
          expect_head = expect_head + 1;
        end
      end else if (out_row < 0)
        fail("output word outside a frame");

      if (out_row >= 0) begin
        if (out_data !== expected[out_row * out_words + out_position]) begin
          $display("[%0t] ERROR: frame from source frame %0d word %0d, output word %0d is %h, model %h",
                   $time, expect_frame[expect_head - 1], expect_word[expect_head - 1],
                   out_position, out_data, expected[out_row * out_words + out_position]);
          errors = errors + 1;
        end
        out_position = out_position + 1;
        if (out_position == out_words)
          close_output;
      end
    end
  end

  // Count what the checked frame covered
  task close_output;
    integer index;
    begin
      index = expect_head - 1;
      frames_checked = frames_checked + 1;
      last_checked = expect_frame[index];
      if (expect_reopened[index])
        reopened_frames = reopened_frames + 1;
      $display("[%0t] frame from source frame %0d word %0d decoded, %0d words checked%0s", $time,
               expect_frame[index], expect_word[index], out_words,
               expect_reopened[index] ? ", opened inside a dropped frame" : "");
      out_row = -1;
    end
  endtask

  // Scenario

  integer resumed = 0;
  integer held_frame;
  integer wait_frame;
  integer split_frame;
  integer fec_resets = 0;
  integer fft_resets = 0;
  integer n;

  task reset_fec(input integer cycles);
    begin
      @(negedge clk);
      fec_rst_n = 1'b0;
      fec_resets = fec_resets + 1;
      $display("[%0t] FEC reset for %0d cycles, source at frame %0d word %0d", $time, cycles,
               source_frame, source_word);
      repeat (2 * cycles) @(negedge clk);
      release_fec;
    end
  endtask

  task release_fec;
    begin
      @(negedge clk);
      fec_epoch = fec_epoch + 1;
      since_release = 0;
      fec_rst_n = 1'b1;
      fec_first_pending = lnk_valid;
    end
  endtask

  // Cut the FFT's frame short with a reset. The source stops after the last
  // word of a cut frame and the reset waits for the link to empty, so the FEC
  // gets exactly the stream that the model framed. The next frame's sof must
  // drop the cut frame.
  task reset_fft_after_cut(input integer cycles, input integer kind);
    integer cut_frame;
    begin
      cut_frame = next_kind(source_frame + 1, kind);
      if (cut_frame >= frame_count)
        fail("no cut frame left for an FFT reset");
      else begin
        wait (source_frame == cut_frame && source_word > 0);
        hold_at_frame = 1'b1;
        wait (source_frame == cut_frame + 1 && !lnk_valid);
        @(negedge clk);
        fft_rst_n = 1'b0;
        fft_resets = fft_resets + 1;
        fft_reset_open = 1'b1;
        $display("[%0t] FFT reset for %0d clk cycles after %0d of %0d words of frame %0d", $time,
                 cycles, lengths[cut_frame], frame_words, cut_frame);
        hold_at_frame = 1'b0;
        repeat (cycles) @(negedge clk);
        fft_rst_n = 1'b1;
      end
    end
  endtask

  initial begin
    #0.1;
    if (errors) begin
      $display("FAIL");
      $fatal(1);
    end

    // power-up: the FFT leaves reset first and waits on the link with a sof word
    repeat (10) @(negedge clk);
    fft_rst_n = 1'b1;
    source_on = 1'b1;
    repeat (20) @(negedge clk);
    release_fec;
    $display("[%0t] both resets released", $time);

    // back-to-back frames, then gaps
    wait (source_frame >= 5);
    gap_percent = 30;
    $display("[%0t] random gaps on the link", $time);
    wait (source_frame >= 8);
    gap_percent = 0;

    // FEC reset in the first FFT frame of a codeblock, so that it skips the
    // rest and opens at the next codeblock
    split_frame = next_kind(source_frame + 1, KIND_SPLIT);
    wait (source_frame >= frame_count
          || source_frame == split_frame && source_word == frame_words / 8);
    reset_fec(6 + $urandom % 4);
    wait_decoded(split_frame + 1, "FEC reset in mid-frame");

    // FFT reset in mid-frame
    reset_fft_after_cut(9, KIND_CUT);
    wait_decoded(source_frame, "FFT reset in mid-frame");

    // FEC reset with a sof word waiting at release
    hold_at_frame = 1'b1;
    while (!(source_word == 0 && !lnk_valid && sofs[source_frame * slot]))
      @(negedge clk);
    reset_fec_held;
    wait_decoded(held_frame, "FEC reset at a frame boundary");

    // FEC reset while a frame is being output
    wait (out_valid === 1'b1 && out_sof === 1'b1);
    repeat (2) @(posedge clk_div2);
    reset_fec(5);
    wait_decoded(next_frame(source_frame + 1), "FEC reset during output");

    // FFT reset near a frame end, released on the other clk phase
    reset_fft_after_cut(12, KIND_CUT_LATE);
    wait_decoded(source_frame, "FFT reset near a frame end");

    gap_percent = 50;
    wait (source_frame >= frame_count);
    gap_percent = 0;
    $display("[%0t] all frames sent, draining", $time);
    wait (idle_cycles > 8 * frame_words && !lnk_valid);
    finish_test;
  end

  // Wait until the first whole frame after a reset has been checked
  task wait_decoded(input integer frame, input [8*40-1:0] event_name);
    begin
      wait_frame = frame;
      wait (last_checked >= wait_frame
            || source_frame >= frame_count && idle_cycles > 8 * frame_words);
      if (last_checked >= frame) begin
        $display("[%0t] frame %0d after %0s decoded", $time, frame, event_name);
        resumed = resumed + 1;
      end else
        fail("ran out of frames while waiting for a decoded frame");
    end
  endtask

  function integer next_frame(input integer frame);
    integer candidate;
    begin
      candidate = frame;
      while (candidate < frame_count && !sofs[candidate * slot])
        candidate = candidate + 1;
      next_frame = candidate;
    end
  endfunction

  function integer next_kind(input integer frame, input integer kind);
    integer candidate;
    begin
      candidate = frame;
      while (candidate < frame_count && kinds[candidate] != kind)
        candidate = candidate + 1;
      next_kind = candidate;
    end
  endfunction

  task reset_fec_held;
    begin
      @(negedge clk);
      fec_rst_n = 1'b0;
      fec_resets = fec_resets + 1;
      $display("[%0t] FEC reset at a frame boundary, source at frame %0d", $time, source_frame);
      repeat (8) @(negedge clk);
      held_frame = source_frame;
      hold_at_frame = 1'b0;
      repeat (8) @(negedge clk);
      if (!(lnk_valid && lnk_sof))
        fail("no sof word waiting on the link");
      release_fec;
    end
  endtask

  task finish_test;
    begin
      // every word the FFT sent was seen once on clk_div2, in order
      if (fec_words != link_words)
        fail("words sent and words seen on clk_div2 differ in number");
      for (n = 0; n < link_words && n < fec_words; n = n + 1)
        if (fft_log[n] !== fec_log[n]) begin
          $display("ERROR: link word %0d sent %h, seen %h", n, fft_log[n], fec_log[n]);
          errors = errors + 1;
        end
      while (expect_head < expect_tail && expect_epoch[expect_head] < fec_epoch) begin
        expect_head = expect_head + 1;
        lost_to_reset = lost_to_reset + 1;
      end
      if (expect_head != expect_tail)
        fail("frames sent but never decoded");
      if (out_row >= 0)
        fail("output ends inside a frame");
      if (lost_to_reset > pipeline_frames * fec_resets)
        fail("too many frames lost to FEC resets");
      if (stalls == 0)
        fail("lnk_ready never pushed back");
      if (fec_first_checks != fec_resets + 1)
        fail("missed a first transfer after FEC reset");
      if (fft_first_checks != fft_resets)
        fail("missed a first transfer after FFT reset");
      if (out_words > 6 && cut_outputs == 0)
        fail("no output frame was cut by a reset");
      if (resumed != 5)
        fail("a reset was not followed by a decoded frame");
      if (frames_dropped == 0)
        fail("no frame was dropped by a sof inside it");
      if (reopened_frames == 0)
        fail("no frame that opened inside a dropped frame was checked");
      if (fft_reset_drops != fft_resets)
        fail("a frame cut by an FFT reset was not dropped at the next sof");
      if (words_skipped == 0)
        fail("no word arrived before the first sof after an FEC reset");

      $display("fec tb: %0d link words, %0d stalled common edges, %0d FEC and %0d FFT resets",
               link_words, stalls, fec_resets, fft_resets);
      $display("fec tb: %0d frames checked, %0d lost to FEC resets, %0d outputs cut by reset",
               frames_checked, lost_to_reset, cut_outputs);
      $display("fec tb: %0d frames dropped by a sof, %0d of them cut by an FFT reset, %0d checked frames opened on such a sof",
               frames_dropped, fft_reset_drops, reopened_frames);
      $display("fec tb: %0d words skipped before the first sof after an FEC reset", words_skipped);
      $display("fec tb: first transfers checked after %0d FEC and %0d FFT resets",
               fec_first_checks, fft_first_checks);
      if (errors == 0) begin
        $display("PASS");
        $finish;
      end else begin
        $display("FAIL, %0d errors", errors);
        $fatal(1);
      end
    end
  endtask

  initial begin
    #2000000;
    $display("ERROR: time-out");
    $display("FAIL");
    $fatal(1);
  end

endmodule
