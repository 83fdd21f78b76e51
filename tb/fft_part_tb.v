// FFT partition testbench

`timescale 1ns/1ps
`include "fft_vectors.vh"

module fft_part_tb;

  localparam N = 1 << `FFT_LOG2N;
  localparam WORDS = N / 2;
  localparam FRAMES = `FFT_FRAMES;
  localparam BLOCK_FRAMES = `FFT_BLOCK_FRAMES;

  // scenario frames
  localparam FFT_RESET_FRAME_1 = 4;
  localparam STREAM_FIRST      = 5;
  localparam STREAM_LAST       = 7;
  localparam FEC_RESET_FRAME   = 8;
  localparam HEAVY_LAST        = 11;
  localparam FFT_RESET_FRAME_2 = 10;
  localparam TIMEOUT_CYCLES    = 200 * N * FRAMES;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg         in_sof = 1'b0;
  reg  [31:0] in_data = 32'd0;
  wire        in_ready;
  wire        lnk_valid;
  wire        lnk_sof;
  wire [63:0] lnk_data;
  reg         lnk_ready = 1'b0;
  reg         lnk_phase = 1'b0;

  `FFT_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .lnk_valid (lnk_valid),
    .lnk_sof   (lnk_sof),
    .lnk_data  (lnk_data),
    .lnk_ready (lnk_ready),
    .lnk_phase (lnk_phase)
  );

  wire dut_rst = dut.core.rst;

  reg [31:0] samples  [0:FRAMES*N-1];
  reg [63:0] expected [0:FRAMES*WORDS-1];

  integer seed = `FFT_SEED;
  integer errors = 0;
  integer cycle = 0;

  task fail;
    input [8*96-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  function chance;
    input integer percent;
    chance = ($unsigned($random(seed)) % 100) < percent;
  endfunction

  // Scenario knobs
  integer gap_percent = 30;
  integer ready_percent = 60;
  reg     fft_reset_request = 1'b0;
  reg     fec_reset_request = 1'b0;

  // Input driver
  //
  // send_frame and send_sample name the next sample to offer. An offered
  // sample stays on the bus until it is accepted, except that an FFT reset
  // drops the rest of the frame and offers the next one while the reset
  // is held.
  integer send_frame = 0;
  integer send_sample = 0;
  integer resume_frame = -1;
  reg     aborting = 1'b0;
  reg     rst_seen = 1'b0;
  reg     first_cycle_check = 1'b0;
  reg     accepted;
  reg     offer;

  always @(posedge clk) begin
    cycle = cycle + 1;
    accepted = in_valid && in_ready;

    if (first_cycle_check && !dut_rst) begin
      if (!accepted)
        fail("no sample accepted in the first cycle after the FFT reset");
      else
        $display("cycle %0d: frame %0d accepted in the first cycle after reset", cycle, send_frame);
      first_cycle_check = 1'b0;
      aborting = 1'b0;
    end

    if (accepted) begin
      if (send_sample == N - 1) begin
        send_frame = send_frame + 1;
        send_sample = 0;
      end else begin
        send_sample = send_sample + 1;
      end
    end

    if (aborting && !rst_seen && dut_rst === 1'b1) begin
      rst_seen = 1'b1;
      first_cycle_check = 1'b1;
      send_frame = resume_frame;
      send_sample = 0;
    end

    if (send_frame >= FRAMES)
      offer = 1'b0;
    else if (aborting)
      offer = rst_seen;
    else if (in_valid && !accepted)
      offer = 1'b1;
    else
      offer = !chance(gap_percent);

    in_valid <= offer;
    in_sof   <= offer && send_sample == 0;
    in_data  <= offer ? samples[send_frame*N + send_sample] : 32'hxxxxxxxx;
  end

  // FEC side of the link
  //
  // The divided clock is modelled by acting on every second clk edge. Its
  // reset synchronizer clears ready and phase with the early reset.
  reg       divided_edge = 1'b0;
  reg [2:0] fec_sync = 3'b111;
  integer   receive_frame = 0;
  integer   receive_word = 0;
  integer   jump_frame = -1;
  reg       must_jump = 1'b0;
  integer   words_received = 0;
  integer   frames_cut = 0;
  integer   fec_reset_words = 0;

  // codeblock marks, counted from the frame after each FFT reset
  integer   block_first = 0;
  integer   frames_marked = 0;
  integer   frames_unmarked = 0;
  integer   resets_inside_block = 0;
  integer   frames_started = 0;
  reg       rst_before = 1'b1;
  reg       block_start;
  integer   zero_frames = 0;
  integer   zero_frame_next = -1;
  integer   frames_after_zeros = 0;

  task receive;
    begin
      words_received = words_received + 1;
      if (^{lnk_sof, lnk_data} === 1'bx) begin
        fail("unknown bits on the link");
      end else if (must_jump) begin
        if (!lnk_sof || lnk_data !== expected[jump_frame*WORDS]) begin
          fail("first word after the FFT reset is not the start of the next frame");
        end else begin
          $display("cycle %0d: frames %0d to %0d cut by the FFT reset after %0d of %0d words, frame %0d restarts",
                   cycle, receive_frame, jump_frame - 1, receive_word, WORDS, jump_frame);
          frames_cut = frames_cut + jump_frame - receive_frame;
          frames_marked = frames_marked + 1;
          block_first = jump_frame;
          receive_frame = jump_frame;
          receive_word = 1;
        end
        must_jump = 1'b0;
      end else if (receive_frame >= FRAMES) begin
        fail("word received after the last frame");
      end else begin
        // The first word of every fourth frame after a reset starts a codeblock.
        block_start = receive_word == 0 && (receive_frame - block_first) % BLOCK_FRAMES == 0;
        if (lnk_sof !== block_start) begin
          fail(block_start ? "lnk_sof missing on the first word of a codeblock"
                           : "lnk_sof on a word that does not start a codeblock");
          if (errors <= 20)
            $display("  frame %0d word %0d, frame %0d of its codeblock", receive_frame, receive_word,
                     (receive_frame - block_first) % BLOCK_FRAMES);
        end
        if (receive_word == 0) begin
          if (block_start)
            frames_marked = frames_marked + 1;
          else
            frames_unmarked = frames_unmarked + 1;
          if (zero_frame_next >= 0 && receive_frame >= zero_frame_next) begin
            frames_after_zeros = frames_after_zeros + 1;
            zero_frame_next = -1;
          end
        end
        if (lnk_data !== expected[receive_frame*WORDS + receive_word]) begin
          fail("link word differs from the model");
          if (errors <= 20)
            $display("  frame %0d word %0d: got %h expected %h", receive_frame, receive_word,
                     lnk_data, expected[receive_frame*WORDS + receive_word]);
        end
        receive_word = receive_word + 1;
      end
      if (receive_word == WORDS) begin
        $display("cycle %0d: frame %0d received", cycle, receive_frame);
        receive_frame = receive_frame + 1;
        receive_word = 0;
      end
    end
  endtask

  // link values at the previous edge, for the hold check
  reg        last_valid;
  reg        last_sof;
  reg [63:0] last_data;
  reg        last_quiet = 1'b0;
  reg        fec_running = 1'b0;

  always @(posedge clk) begin
    // Link outputs may change only at common edges while both sides run.
    if (last_quiet && {lnk_valid, lnk_sof, lnk_data} !== {last_valid, last_sof, last_data})
      fail("link outputs changed at an edge that is not common");
    last_valid = lnk_valid;
    last_sof   = lnk_sof;
    last_data  = lnk_data;
    last_quiet = !divided_edge && fec_running && dut_rst === 1'b0;

    if (rst_n && cycle > 8 && (lnk_valid === 1'bx || in_ready === 1'bx))
      fail("lnk_valid or in_ready unknown");

    if (divided_edge) begin
      if (lnk_ready && lnk_valid) begin
        if (fec_sync[1])
          fec_reset_words = fec_reset_words + 1;
        receive;
      end
      fec_sync <= {fec_sync[1:0], fec_reset_request};
      fec_running <= !fec_sync[1];
      if (fec_sync[1]) begin
        lnk_ready <= 1'b0;
        lnk_phase <= 1'b0;
      end else begin
        // hold ready high into the edge where the reset takes hold
        lnk_ready <= fec_sync[0] || chance(ready_percent);
        lnk_phase <= !lnk_phase;
      end
    end

    if (dut_rst === 1'b1 && resume_frame >= 0 && jump_frame != resume_frame) begin
      jump_frame = resume_frame;
      must_jump = 1'b1;
    end
    divided_edge <= !divided_edge;
  end

  // Frames of zeros must not count towards a codeblock. Remember the next
  // real frame, so that its mark is known to follow one.
  always @(posedge clk)
    if (dut_rst === 1'b1)
      zero_frame_next = -1;
    else if (dut.core.step && dut.core.start_dummy) begin
      zero_frames = zero_frames + 1;
      if (zero_frame_next < 0)
        zero_frame_next = send_frame;
    end

  // Count the frames that the core started on the link, so that a reset
  // is known to have come inside a codeblock.
  always @(posedge clk) begin
    if (dut_rst === 1'b1 && !rst_before && frames_started % BLOCK_FRAMES != 0) begin
      resets_inside_block = resets_inside_block + 1;
      $display("cycle %0d: FFT reset after %0d of the %0d frames of a codeblock", cycle,
               frames_started % BLOCK_FRAMES, BLOCK_FRAMES);
    end
    if (dut_rst === 1'b1)
      frames_started = 0;
    else if (dut.core.advance && dut.core.output_valid && !dut.core.pair_high && dut.core.output_first)
      frames_started = frames_started + 1;
    rst_before = dut_rst === 1'b1;
  end

  // Throughput while streaming
  integer stream_stalls = 0;
  integer stream_cycles = 0;
  always @(posedge clk)
    if (send_frame > STREAM_FIRST && send_frame <= STREAM_LAST && in_valid) begin
      stream_cycles = stream_cycles + 1;
      if (!in_ready)
        stream_stalls = stream_stalls + 1;
    end

  // Scenario
  integer wait_cycles;
  initial begin
    $readmemh({`FFT_VECTORS, "/input.hex"}, samples);
    $readmemh({`FFT_VECTORS, "/expected.hex"}, expected);
    if (dut.core.LOG2N != `FFT_LOG2N || dut.core.WIDTH != `FFT_WIDTH ||
        dut.core.TWIDDLE_WIDTH != `FFT_TWIDDLE_WIDTH) begin
      $display("FAIL: vectors were written for another configuration of %m");
      $fatal(1, "testbench failed");
    end
    $display("testbench: %0s, N = %0d, %0d frames", `FFT_NAME, N, FRAMES);

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    fec_reset_request <= 1'b0;

    // FFT reset in mid-frame
    wait (send_frame == FFT_RESET_FRAME_1 && send_sample >= N / 2);
    @(posedge clk);
    $display("cycle %0d: FFT reset in frame %0d", cycle, send_frame);
    resume_frame = FFT_RESET_FRAME_1 + 1;
    rst_seen = 1'b0;
    aborting = 1'b1;
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // stream with no stalls
    wait (send_frame == STREAM_FIRST);
    gap_percent = 0;
    ready_percent = 100;

    // FEC reset in mid-traffic, then heavy stalls
    // Stall the link first, so a word is waiting when the reset takes hold.
    wait (send_frame == FEC_RESET_FRAME && send_sample >= N / 4);
    gap_percent = 50;
    ready_percent = 0;
    wait (lnk_valid === 1'b1);
    repeat (4) @(posedge clk);
    ready_percent = 30;
    $display("cycle %0d: FEC reset in frame %0d", cycle, send_frame);
    fec_reset_request <= 1'b1;
    repeat (14) @(posedge clk);
    fec_reset_request <= 1'b0;

    // second FFT reset with the link stalled
    wait (send_frame == FFT_RESET_FRAME_2 && send_sample >= 3);
    @(posedge clk);
    $display("cycle %0d: FFT reset in frame %0d", cycle, send_frame);
    resume_frame = FFT_RESET_FRAME_2 + 1;
    rst_seen = 1'b0;
    aborting = 1'b1;
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;

    wait (send_frame == HEAVY_LAST + 1);
    gap_percent = 20;
    ready_percent = 70;

    // drain
    wait_cycles = 0;
    while (receive_frame < FRAMES && wait_cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    repeat (4 * N) @(posedge clk);

    if (receive_frame != FRAMES)
      fail("timed out before every frame was received");
    if (frames_cut < 2)
      fail("the FFT resets cut fewer frames than expected");
    if (frames_marked < 3 || frames_unmarked == 0)
      fail("too few frames checked with and without lnk_sof");
    if (resets_inside_block == 0)
      fail("no FFT reset came inside a codeblock");
    if (frames_after_zeros == 0)
      fail("no frame checked after a frame of zeros");
    if (fec_reset_words == 0)
      fail("no word was sent at the edge where the FEC entered reset");
    if (stream_cycles == 0 || stream_stalls != 0) begin
      $display("streaming: %0d of %0d cycles stalled", stream_stalls, stream_cycles);
      fail("input stalled while streaming at full rate");
    end
    $display("summary: %0d words received, %0d frames checked, %0d frames cut, %0d words sent as the FEC entered reset, %0d streaming cycles without a stall",
             words_received, FRAMES - frames_cut, frames_cut, fec_reset_words, stream_cycles);
    $display("summary: %0d frames start a codeblock, %0d do not, %0d FFT resets inside a codeblock, %0d frames of zeros, %0d frames checked after one",
             frames_marked, frames_unmarked, resets_inside_block, zero_frames, frames_after_zeros);
    if (errors == 0) begin
      $display("PASS %0s", `FFT_NAME);
      $finish;
    end else begin
      $display("FAIL %0s: %0d errors", `FFT_NAME, errors);
      $fatal(1, "testbench failed");
    end
  end

  initial begin
    #(10.0 * (TIMEOUT_CYCLES + 10000));
    $display("FAIL %0s: simulation time limit", `FFT_NAME);
    $fatal(1, "testbench failed");
  end

endmodule
