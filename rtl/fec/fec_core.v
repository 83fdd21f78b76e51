// FEC decoder core
module fec_core #(
  parameter integer K = 7,
  parameter integer G0 = 'o171,
  parameter integer G1 = 'o133,
  parameter integer SOFT_BITS = 4,
  parameter integer SOFT_SHIFT = 10,
  parameter integer FRAME_WORDS = 128,
  parameter integer INTERLEAVE_COLUMNS = 8,
  parameter integer DEINT_BANKS = 2,
  parameter integer SURVIVOR_BANKS = 2,
  parameter DEINT_MACRO = "fakeram7_256x34",
  parameter SURVIVOR_MACRO = "fakeram7_128x64"
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        lnk_valid,
  input  wire        lnk_sof,
  input  wire [63:0] lnk_data,
  output reg         lnk_ready,
  output reg         lnk_phase,
  output reg         out_valid,
  output reg         out_sof,
  output reg  [15:0] out_data
);

  localparam integer STATES = 1 << (K - 1);
  localparam integer STEPS = 2 * FRAME_WORDS;
  localparam integer INFO_BITS = STEPS - (K - 1);
  localparam integer PACK_WORDS = STEPS / 16;
  localparam integer OUT_WORDS = (INFO_BITS + 15) / 16;
  localparam integer WORD_BITS = 4 * SOFT_BITS;
  localparam integer ADDR_BITS = $clog2(FRAME_WORDS);
  localparam integer COLUMN_BITS = $clog2(INTERLEAVE_COLUMNS);
  localparam integer PACK_BITS = PACK_WORDS > 1 ? $clog2(PACK_WORDS) : 1;
  localparam integer BM_MAX = 2 * ((1 << SOFT_BITS) - 1);
  localparam integer BM_BITS = $clog2(BM_MAX + 1);
  // Metrics wrap around and are compared modulo 2^METRIC_BITS. Their spread
  // stays below (K-1)*BM_MAX plus the start offset of the other states.
  localparam integer METRIC_START = 2 * BM_MAX;
  localparam integer METRIC_BITS = $clog2((K - 1) * BM_MAX + METRIC_START + 1) + 1;
  localparam [METRIC_BITS-1:0] START = METRIC_START;
  localparam [STATES*METRIC_BITS-1:0] METRIC_INIT = {{(STATES-1){START}}, {METRIC_BITS{1'b0}}};

  genvar i;
  integer deint_bank;
  integer survivor_bank;

`ifndef SYNTHESIS
  initial
    if (FRAME_WORDS < 16 || FRAME_WORDS != 1 << ADDR_BITS || INTERLEAVE_COLUMNS < 2
        || INTERLEAVE_COLUMNS >= FRAME_WORDS || INTERLEAVE_COLUMNS != 1 << COLUMN_BITS
        || K < 3 || SOFT_BITS < 2 || SOFT_SHIFT + SOFT_BITS > 16)
      $fatal(1, "%m: unsupported parameters");
`endif

  // Reset synchronizer

  reg [2:0] rst_sync;
  always @(posedge clk)
    rst_sync <= {rst_sync[1:0], rst_n};

  wire rst_early = ~rst_sync[1];
  wire rst = ~rst_sync[2];

  // Link receive registers

  reg        rx_valid;
  reg        rx_sof;
  reg [63:0] rx_data;

  always @(posedge clk) begin
    rx_valid <= ~rst & lnk_valid & lnk_ready;
    rx_sof <= lnk_sof;
    rx_data <= lnk_data;
  end

  // Demap samples to soft bits, positive meaning a 0 bit
  wire [WORD_BITS-1:0] rx_soft;

  generate
    for (i = 0; i < 4; i = i + 1) begin : demap
      wire signed [15:0] component = rx_data[16*i +: 16];
      wire signed [15:0] shifted = component >>> SOFT_SHIFT;
      wire [16-SOFT_BITS:0] top = shifted[15:SOFT_BITS-1];
      wire fits = (top == {(17-SOFT_BITS){1'b0}}) || (top == {(17-SOFT_BITS){1'b1}});
      assign rx_soft[i*SOFT_BITS +: SOFT_BITS] = fits ? shifted[SOFT_BITS-1:0]
        : {shifted[15], {(SOFT_BITS-1){~shifted[15]}}};
    end
  endgenerate

  // Frame assembly into the deinterleaver

  reg                   write_bank;
  reg                   in_frame;
  reg [ADDR_BITS-1:0]   write_position;
  reg [DEINT_BANKS-1:0] deint_full;

  // Count frames in words from each sof. A sof inside an open frame means
  // the FFT was reset, so the open frame is dropped and a new one starts.
  wire                 rx_take = rx_valid & (rx_sof | in_frame);
  wire [ADDR_BITS-1:0] rx_position = (in_frame & ~rx_sof) ? write_position : {ADDR_BITS{1'b0}};
  wire                 rx_last = rx_take & (rx_position == FRAME_WORDS - 1);

  wire other_bank = DEINT_BANKS == 2 ? ~write_bank : write_bank;

  always @(posedge clk)
    if (rst) begin
      write_bank <= 1'b0;
      in_frame <= 1'b0;
      write_position <= {ADDR_BITS{1'b0}};
    end else if (rx_take) begin
      in_frame <= ~rx_last;
      write_position <= rx_position + 1'b1;
      if (rx_last)
        write_bank <= other_bank;
    end

  // Grant a word only when there is room for it and for the two words that
  // can still be in flight, the one in rx_data and one accepted at the next
  // edge. Banks freed meanwhile are ignored, so the count is conservative.
  wire [ADDR_BITS+1:0] room_current = deint_full[write_bank] ? {(ADDR_BITS+2){1'b0}}
    : FRAME_WORDS - (in_frame ? write_position : {ADDR_BITS{1'b0}});
  wire room_other = DEINT_BANKS == 2 && !deint_full[other_bank] && !deint_full[write_bank];
  wire [1:0] room_needed = rx_valid + lnk_ready + 1'b1;
  wire ready_next = room_other || room_current >= room_needed;

  always @(posedge clk) begin
    if (rst_early) begin
      lnk_ready <= 1'b0;
      lnk_phase <= 1'b0;
    end else begin
      // the edge that ends rst leaves both banks empty
      lnk_ready <= rst | ready_next;
      lnk_phase <= ~lnk_phase;
    end
  end

  // Deinterleaver read, decoder order

  reg                 reading;
  reg                 read_bank;
  reg [ADDR_BITS-1:0] read_index;
  reg                 survivor_write_bank;
  reg [SURVIVOR_BANKS-1:0] survivor_full;
  reg [SURVIVOR_BANKS-1:0] survivor_writing;

  wire read_last = reading & (read_index == FRAME_WORDS - 1);
  wire read_start = ~reading & deint_full[read_bank]
    & ~survivor_full[survivor_write_bank] & ~survivor_writing[survivor_write_bank];

  // rows of the transmit array go out column by column
  wire [ADDR_BITS-1:0] read_address =
    {read_index[COLUMN_BITS-1:0], read_index[ADDR_BITS-1:COLUMN_BITS]};

  always @(posedge clk)
    if (rst) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      read_index <= {ADDR_BITS{1'b0}};
      survivor_write_bank <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_index <= {ADDR_BITS{1'b0}};
    end else if (reading) begin
      read_index <= read_index + 1'b1;
      if (read_last) begin
        reading <= 1'b0;
        if (DEINT_BANKS == 2)
          read_bank <= ~read_bank;
        if (SURVIVOR_BANKS == 2)
          survivor_write_bank <= ~survivor_write_bank;
      end
    end

  always @(posedge clk)
    if (rst)
      deint_full <= {DEINT_BANKS{1'b0}};
    else
      for (deint_bank = 0; deint_bank < DEINT_BANKS; deint_bank = deint_bank + 1) begin
        if (rx_last && write_bank == deint_bank)
          deint_full[deint_bank] <= 1'b1;
        else if (read_last && read_bank == deint_bank)
          deint_full[deint_bank] <= 1'b0;
      end

  wire [WORD_BITS-1:0] deint_data [0:DEINT_BANKS-1];

  generate
    for (i = 0; i < DEINT_BANKS; i = i + 1) begin : deint
      wire writing = rx_take && write_bank == i;
      wire reading_bank = reading && read_bank == i;

      fec_ram #(.DEPTH(FRAME_WORDS), .WIDTH(WORD_BITS), .MACRO(DEINT_MACRO)) ram (
        .clk(clk),
        .enable(~rst & (writing | reading_bank)),
        .write(writing),
        .address(writing ? rx_position : read_address),
        .write_data(rx_soft),
        .read_data(deint_data[i]));

`ifndef SYNTHESIS
      always @(posedge clk)
        if (!rst && writing && (reading_bank || deint_full[i]))
          $fatal(1, "%m: deinterleaver overrun at %0t", $time);
`endif
    end
  endgenerate

  // Branch metrics from the read word

  reg                 fetch_valid;
  reg                 fetch_last;
  reg                 fetch_bank;
  reg [ADDR_BITS-1:0] fetch_index;
  reg                 fetch_survivor_bank;

  always @(posedge clk) begin
    fetch_valid <= ~rst & reading;
    fetch_last <= read_last;
    fetch_bank <= read_bank;
    fetch_index <= read_index;
    fetch_survivor_bank <= survivor_write_bank;
  end

  wire [WORD_BITS-1:0] fetch_word = deint_data[DEINT_BANKS == 2 ? fetch_bank : 0];
  wire [8*BM_BITS-1:0] fetch_metrics;

  // cost of a 1 is the soft value in offset binary, cost of a 0 its complement
  generate
    for (i = 0; i < 2; i = i + 1) begin : branch
      wire [SOFT_BITS-1:0] cost_a = fetch_word[(2*i)*SOFT_BITS +: SOFT_BITS] ^ (1 << (SOFT_BITS - 1));
      wire [SOFT_BITS-1:0] cost_b = fetch_word[(2*i+1)*SOFT_BITS +: SOFT_BITS] ^ (1 << (SOFT_BITS - 1));
      wire [SOFT_BITS-1:0] inverse_a = ~cost_a;
      wire [SOFT_BITS-1:0] inverse_b = ~cost_b;
      assign fetch_metrics[(4*i+0)*BM_BITS +: BM_BITS] = inverse_a + inverse_b;
      assign fetch_metrics[(4*i+1)*BM_BITS +: BM_BITS] = cost_a + inverse_b;
      assign fetch_metrics[(4*i+2)*BM_BITS +: BM_BITS] = inverse_a + cost_b;
      assign fetch_metrics[(4*i+3)*BM_BITS +: BM_BITS] = cost_a + cost_b;
    end
  endgenerate

  reg                 acs_valid;
  reg                 acs_last;
  reg [ADDR_BITS-1:0] acs_index;
  reg                 acs_survivor_bank;
  reg [8*BM_BITS-1:0] acs_branch;

  always @(posedge clk) begin
    acs_valid <= ~rst & fetch_valid;
    acs_last <= fetch_last;
    acs_index <= fetch_index;
    acs_survivor_bank <= fetch_survivor_bank;
    acs_branch <= fetch_metrics;
  end

  // Two trellis steps a cycle

  reg  [STATES*METRIC_BITS-1:0] metrics;
  wire [STATES*METRIC_BITS-1:0] middle_metrics;
  wire [STATES*METRIC_BITS-1:0] next_metrics;
  wire [STATES-1:0]             even_decisions;
  wire [STATES-1:0]             odd_decisions;

  fec_acs #(.K(K), .G0(G0), .G1(G1), .BM_BITS(BM_BITS), .METRIC_BITS(METRIC_BITS)) acs_even (
    .metrics(metrics),
    .branch_metrics(acs_branch[0 +: 4*BM_BITS]),
    .next_metrics(middle_metrics),
    .decisions(even_decisions));

  fec_acs #(.K(K), .G0(G0), .G1(G1), .BM_BITS(BM_BITS), .METRIC_BITS(METRIC_BITS)) acs_odd (
    .metrics(middle_metrics),
    .branch_metrics(acs_branch[4*BM_BITS +: 4*BM_BITS]),
    .next_metrics(next_metrics),
    .decisions(odd_decisions));

  // Every frame starts in state 0, so the metrics restart after its last step
  always @(posedge clk)
    if (rst || (acs_valid && acs_last))
      metrics <= METRIC_INIT;
    else if (acs_valid)
      metrics <= next_metrics;

  reg                 store_valid;
  reg                 store_last;
  reg [ADDR_BITS-1:0] store_index;
  reg                 store_bank;
  reg [2*STATES-1:0]  store_decisions;

  always @(posedge clk) begin
    store_valid <= ~rst & acs_valid;
    store_last <= acs_last;
    store_index <= acs_index;
    store_bank <= acs_survivor_bank;
    store_decisions <= {odd_decisions, even_decisions};
  end

  // Survivor memory and traceback

  reg                 tracing;
  reg                 trace_bank;
  reg [ADDR_BITS-1:0] trace_index;
  reg                 unpack_valid;
  reg                 unpack_first;
  reg                 unpack_bank;
  reg [ADDR_BITS-1:0] unpack_index;
  reg                 output_pending;

  wire trace_last = tracing & (trace_index == 0);
  wire trace_start = ~tracing & ~unpack_valid & ~output_pending & survivor_full[trace_bank];

  always @(posedge clk)
    if (rst) begin
      survivor_full <= {SURVIVOR_BANKS{1'b0}};
      survivor_writing <= {SURVIVOR_BANKS{1'b0}};
    end else
      for (survivor_bank = 0; survivor_bank < SURVIVOR_BANKS; survivor_bank = survivor_bank + 1) begin
        if (read_start && survivor_write_bank == survivor_bank)
          survivor_writing[survivor_bank] <= 1'b1;
        else if (store_valid && store_last && store_bank == survivor_bank)
          survivor_writing[survivor_bank] <= 1'b0;
        if (store_valid && store_last && store_bank == survivor_bank)
          survivor_full[survivor_bank] <= 1'b1;
        else if (trace_last && trace_bank == survivor_bank)
          survivor_full[survivor_bank] <= 1'b0;
      end

  wire [2*STATES-1:0] survivor_data [0:SURVIVOR_BANKS-1];

  generate
    for (i = 0; i < SURVIVOR_BANKS; i = i + 1) begin : survivor
      wire writing = store_valid && store_bank == i;
      wire reading_bank = tracing && trace_bank == i;

      fec_ram #(.DEPTH(FRAME_WORDS), .WIDTH(2*STATES), .MACRO(SURVIVOR_MACRO)) ram (
        .clk(clk),
        .enable(~rst & (writing | reading_bank)),
        .write(writing),
        .address(writing ? store_index : trace_index),
        .write_data(store_decisions),
        .read_data(survivor_data[i]));

`ifndef SYNTHESIS
      always @(posedge clk)
        if (!rst && writing && reading_bank)
          $fatal(1, "%m: survivor memory collision at %0t", $time);
`endif
    end
  endgenerate

  always @(posedge clk)
    if (rst) begin
      tracing <= 1'b0;
      trace_bank <= 1'b0;
      trace_index <= {ADDR_BITS{1'b0}};
    end else if (trace_start) begin
      tracing <= 1'b1;
      trace_index <= FRAME_WORDS - 1;
    end else if (tracing) begin
      trace_index <= trace_index - 1'b1;
      if (trace_last) begin
        tracing <= 1'b0;
        if (SURVIVOR_BANKS == 2)
          trace_bank <= ~trace_bank;
      end
    end

  always @(posedge clk) begin
    unpack_valid <= ~rst & tracing;
    unpack_first <= trace_index == FRAME_WORDS - 1;
    unpack_bank <= trace_bank;
    unpack_index <= trace_index;
  end

  // Follow the decisions back two steps a cycle, odd step first
  reg  [K-2:0]        trace_state;
  wire [2*STATES-1:0] unpack_decisions = survivor_data[SURVIVOR_BANKS == 2 ? unpack_bank : 0];
  wire [K-2:0]        state_high = unpack_first ? {(K-1){1'b0}} : trace_state;
  wire [K-2:0]        state_middle = {state_high[K-3:0], unpack_decisions[STATES + state_high]};
  wire [K-2:0]        state_low = {state_middle[K-3:0], unpack_decisions[state_middle]};
  wire                bit_odd = state_high[K-2] & (2 * unpack_index + 1 < INFO_BITS);
  wire                bit_even = state_middle[K-2] & (2 * unpack_index < INFO_BITS);

  reg  [15:0] pack;
  wire [15:0] pack_next = {pack[13:0], bit_odd, bit_even};
  reg  [15:0] out_buffer [0:PACK_WORDS-1];
  reg  [PACK_BITS-1:0] output_index;

  always @(posedge clk)
    if (unpack_valid) begin
      trace_state <= state_low;
      pack <= pack_next;
      if (unpack_index[2:0] == 3'd0)
        out_buffer[unpack_index[ADDR_BITS-1:3]] <= pack_next;
    end

  // Output packer

  always @(posedge clk)
    if (rst) begin
      output_pending <= 1'b0;
      output_index <= {PACK_BITS{1'b0}};
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_data <= 16'd0;
    end else begin
      out_valid <= output_pending;
      out_sof <= output_pending && output_index == 0;
      out_data <= output_pending ? out_buffer[output_index] : 16'd0;
      if (unpack_valid && unpack_index == 0) begin
        output_pending <= 1'b1;
        output_index <= {PACK_BITS{1'b0}};
      end else if (output_pending) begin
        output_index <= output_index + 1'b1;
        if (output_index == OUT_WORDS - 1)
          output_pending <= 1'b0;
      end
    end

endmodule
