// Pipelined radix-2^3 SDF FFT core

module fft_core #(
  parameter LOG2N = 8,
  parameter WIDTH = 16,
  parameter TWIDDLE_WIDTH = 16,
  parameter SRAM_STAGES = 2,
  parameter FIFO_DEPTH = 3,
  parameter BLOCK_FRAMES = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_sof,
  input  wire [31:0] in_data,
  output reg         in_ready,
  output wire        lnk_valid,
  output wire        lnk_sof,
  output wire [63:0] lnk_data,
  input  wire        lnk_ready,
  input  wire        lnk_phase
);

  localparam N = 1 << LOG2N;
  localparam FILL_BITS = $clog2(FIFO_DEPTH + 1);
  localparam BLOCK_BITS = (BLOCK_FRAMES > 1) ? $clog2(BLOCK_FRAMES) : 1;

  // Stages are taken in radix-2^3 groups of three from the input, and the
  // one or two stages left over form the last group.
  function integer group_start;
    input integer stage;
    group_start = (stage < 3 * (LOG2N / 3)) ? stage - stage % 3 : 3 * (LOG2N / 3);
  endfunction

  function integer group_size;
    input integer stage;
    group_size = (stage < 3 * (LOG2N / 3)) ? 3 : LOG2N % 3;
  endfunction

  // An eighth-turn rotator follows the second stage of a group of three.
  function integer has_eighth;
    input integer stage;
    has_eighth = (group_size(stage) == 3) && (stage - group_start(stage) == 1);
  endfunction

  // A twiddle rotator follows every group but the last.
  function integer has_rotator;
    input integer stage;
    has_rotator = (stage == group_start(stage) + group_size(stage) - 1) && (stage < LOG2N - 1);
  endfunction

  // Steps from the input register to the input of a stage. A butterfly
  // takes its delay plus one, an eighth-turn rotator one and a twiddle
  // rotator two.
  function integer stage_offset;
    input integer stage;
    integer j;
    begin
      stage_offset = 1;
      for (j = 0; j < stage; j = j + 1)
        stage_offset = stage_offset + (1 << (LOG2N - 1 - j)) + 1 + has_eighth(j) + 2 * has_rotator(j);
    end
  endfunction

  localparam integer LATENCY = stage_offset(LOG2N) - 1;
  localparam integer FRAMES = LATENCY / N;
  localparam integer REMAINDER = LATENCY % N;
  localparam integer PENDING = (REMAINDER > 0) ? FRAMES + 1 : FRAMES;

  // reset synchronizer
  reg [2:0] reset_sync;
  always @(posedge clk)
    reset_sync <= {reset_sync[1:0], ~rst_n};

  wire rst_early = reset_sync[1];
  wire rst = reset_sync[2];

  // Input control
  //
  // count is the frame position of the next sample into the input
  // register, and kind[i] is 1 when the frame i frames back is a real one.
  // Every sample loaded into the input register enters the pipeline at the
  // next edge, so advance is decided one cycle ahead.
  reg [LOG2N-1:0]   count;
  reg [FRAMES+1:0]  kind;
  reg               advance;
  reg [2*WIDTH-1:0] input_sample;

  // Output tagging
  //
  // The result leaving the pipeline belongs to the frame that entered
  // LATENCY steps earlier.
  wire [LOG2N-1:0] input_position  = count - 1'b1;
  wire [LOG2N-1:0] output_position = count - (LATENCY + 1);
  wire output_valid = (input_position < REMAINDER) ? kind[FRAMES+1] : kind[FRAMES];
  wire output_first = (output_position == 0);
  reg  pair_high;

  // The buffer must have room for every word the pipeline can push. A step
  // decided now pushes at the end of the next cycle at the latest, and an
  // accepted sample one cycle later, so in_ready also counts the push that
  // the step now being decided will make. Pops are never counted, because
  // lnk_ready must stay out of the pipeline control.
  wire [FILL_BITS-1:0] fill;
  wire push_now = advance && output_valid && pair_high;
  wire [FILL_BITS:0] fill_after_push = fill + push_now;
  wire room_step = (fill_after_push <= FIFO_DEPTH - 1);

  wire accept   = in_valid && in_ready;
  wire boundary = (count == 0);
  wire pending  = |kind[PENDING-1:0];

  wire start_real  = boundary && accept && in_sof;
  wire start_dummy = boundary && !start_real && pending && room_step;
  wire carry_on    = !boundary && (kind[0] ? accept : room_step);
  wire step        = !rst && (start_real || start_dummy || carry_on);
  wire load_sample = start_real || (carry_on && kind[0]);

  wire [LOG2N-1:0]  count_next = step ? count + 1'b1 : count;
  wire [FRAMES+1:0] kind_next  = (step && boundary) ? {kind[FRAMES:0], start_real} : kind;
  wire dummy_next = (count_next != 0) && !kind_next[0];

  // count the word the step being decided will push
  wire [LOG2N-1:0] input_position_next = count_next - 1'b1;
  wire output_valid_next = (input_position_next < REMAINDER) ? kind_next[FRAMES+1] : kind_next[FRAMES];
  wire pair_high_next = (advance && output_valid) ? !pair_high : pair_high;
  wire push_next = step && output_valid_next && pair_high_next;
  wire room_accept = (fill_after_push + push_next <= FIFO_DEPTH - 1);

  always @(posedge clk) begin
    if (rst) begin
      count <= 0;
      kind  <= 0;
    end else begin
      count <= count_next;
      kind  <= kind_next;
    end
    advance  <= step;

    // The edge that ends rst leaves the buffer empty and no frame of zeros
    // open, so ready is set from that state, not from the one before it.
    in_ready <= !rst_early && (rst || room_accept && !dummy_next);
  end

  // keep the top WIDTH bits of each part
  always @(posedge clk)
    input_sample <= load_sample ? {in_data[31:32-WIDTH], in_data[15:16-WIDTH]} : {2*WIDTH{1'b0}};

  // Pipeline
  wire [2*WIDTH-1:0] stage_data [0:LOG2N];
  assign stage_data[0] = input_sample;

  genvar s;
  generate
    for (s = 0; s < LOG2N; s = s + 1) begin : g_stage
      localparam integer OFFSET = stage_offset(s);
      localparam integer LOG2DELAY = LOG2N - 1 - s;
      localparam integer LOG2BLOCK = LOG2N - group_start(s);
      wire [LOG2N-1:0]   position = count - OFFSET;
      wire [LOG2N-1:0]   after_position = count - (OFFSET + (1 << LOG2DELAY) + 1);
      wire [2*WIDTH-1:0] butterfly_out;

      fft_stage #(
        .LOG2N     (LOG2N),
        .WIDTH     (WIDTH),
        .LOG2DELAY (LOG2DELAY),
        .ROTATE    ((s == group_start(s)) && (group_size(s) > 1)),
        .SRAM      (s < SRAM_STAGES)
      ) stage (
        .clk      (clk),
        .rst      (rst),
        .advance  (advance),
        .position (position),
        .data_in  (stage_data[s]),
        .data_out (butterfly_out)
      );

      if (has_eighth(s)) begin : g_eighth
        fft_eighth_rotator #(
          .LOG2N         (LOG2N),
          .WIDTH         (WIDTH),
          .TWIDDLE_WIDTH (TWIDDLE_WIDTH),
          .LOG2BLOCK     (LOG2BLOCK)
        ) rotator (
          .clk      (clk),
          .advance  (advance),
          .position (after_position),
          .data_in  (butterfly_out),
          .data_out (stage_data[s+1])
        );
      end else if (has_rotator(s)) begin : g_rotator
        fft_rotator #(
          .LOG2N         (LOG2N),
          .WIDTH         (WIDTH),
          .TWIDDLE_WIDTH (TWIDDLE_WIDTH),
          .LOG2BLOCK     (LOG2BLOCK),
          .GROUP         (group_size(s))
        ) rotator (
          .clk      (clk),
          .advance  (advance),
          .position (after_position),
          .data_in  (butterfly_out),
          .data_out (stage_data[s+1])
        );
      end else begin : g_direct
        assign stage_data[s+1] = butterfly_out;
      end
    end
  endgenerate


  // put each part back at the top of 16 bits
  wire [2*WIDTH-1:0] result = stage_data[LOG2N];
  wire [WIDTH+15:0]  result_re = {result[WIDTH-1:0], 16'h0000};
  wire [WIDTH+15:0]  result_im = {result[2*WIDTH-1:WIDTH], 16'h0000};
  wire [31:0] output_sample = {result_im[WIDTH+15:WIDTH], result_re[WIDTH+15:WIDTH]};

  // pair samples into link words
  reg        pair_sof;
  reg [31:0] pair_low;

  // Only the first frame of each codeblock is marked on the link. Frames are
  // counted from reset, so the first frame after a reset starts a codeblock.
  reg [BLOCK_BITS-1:0] block_frame;
  wire frame_out = advance && output_valid && !pair_high && output_first;

  always @(posedge clk) begin
    if (rst)
      pair_high <= 1'b0;
    else if (advance && output_valid)
      pair_high <= !pair_high;
    if (advance && output_valid && !pair_high) begin
      pair_low <= output_sample;
      pair_sof <= output_first && (block_frame == 0);
    end
  end

  always @(posedge clk)
    if (rst)
      block_frame <= 0;
    else if (frame_out)
      block_frame <= (block_frame == BLOCK_FRAMES - 1) ? 0 : block_frame + 1'b1;

  fft_link_tx #(.DEPTH(FIFO_DEPTH)) link (
    .clk       (clk),
    .rst       (rst),
    .push      (push_now),
    .push_sof  (pair_sof),
    .push_data ({output_sample, pair_low}),
    .fill      (fill),
    .lnk_valid (lnk_valid),
    .lnk_sof   (lnk_sof),
    .lnk_data  (lnk_data),
    .lnk_ready (lnk_ready),
    .lnk_phase (lnk_phase)
  );

endmodule
