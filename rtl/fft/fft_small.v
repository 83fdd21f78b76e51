// FFT partition, CI size

module fft_small (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_sof,
  input  wire [31:0] in_data,
  output wire        in_ready,
  output wire        lnk_valid,
  output wire        lnk_sof,
  output wire [63:0] lnk_data,
  input  wire        lnk_ready,
  input  wire        lnk_phase
);

  fft_core #(
    .LOG2N         (3),
    .WIDTH         (8),
    .TWIDDLE_WIDTH (8),
    .SRAM_STAGES   (1),
    .FIFO_DEPTH    (3),
    .BLOCK_FRAMES  (4)
  ) core (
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

endmodule
