// Test chip, arrangement three
module chip_mixed (
  input         clk_func,
  input         clk_test,
  input         test_mode,
  input         fft_rst_n,
  input         fec_rst_n,
  input         div_rst_n,

  input         fft0_in_valid, fft0_in_sof,
  input  [31:0] fft0_in_data,
  output        fft0_in_ready,
  input         fft1_in_valid, fft1_in_sof,
  input  [31:0] fft1_in_data,
  output        fft1_in_ready,
  input         fft2_in_valid, fft2_in_sof,
  input  [31:0] fft2_in_data,
  output        fft2_in_ready,
  input         fft3_in_valid, fft3_in_sof,
  input  [31:0] fft3_in_data,
  output        fft3_in_ready,
  input         fft4_in_valid, fft4_in_sof,
  input  [31:0] fft4_in_data,
  output        fft4_in_ready,

  output        fec0_out_valid, fec0_out_sof,
  output [15:0] fec0_out_data,
  output        fec1_out_valid, fec1_out_sof,
  output [15:0] fec1_out_data,
  output        fec2_out_valid, fec2_out_sof,
  output [15:0] fec2_out_data,
  output        fec3_out_valid, fec3_out_sof,
  output [15:0] fec3_out_data,

  output        fft4_lnk_valid, fft4_lnk_sof,
  output [63:0] fft4_lnk_data,
  input         fft4_lnk_ready, fft4_lnk_phase
);

  // Root clock mux, functional clock when test_mode is low
  wire test_mode_n, clk_func_n, clk_test_n;
  wire clk;

  INVx2_ASAP7_75t_R   u_clkmux_sel  (.A(test_mode), .Y(test_mode_n));
  NAND2x2_ASAP7_75t_R u_clkmux_func (.A(clk_func), .B(test_mode_n), .Y(clk_func_n));
  NAND2x2_ASAP7_75t_R u_clkmux_test (.A(clk_test), .B(test_mode), .Y(clk_test_n));
  NAND2x2_ASAP7_75t_R u_clkmux      (.A(clk_func_n), .B(clk_test_n), .Y(clk));

  // Divide by two, toggling through QN
  wire clkdiv_qn;
  wire clk_div2;
  wire div_set_n = 1'b1;

  DFFASRHQNx1_ASAP7_75t_R u_clkdiv_reg (
    .CLK(clk), .D(clkdiv_qn), .RESETN(div_rst_n), .SETN(div_set_n), .QN(clkdiv_qn)
  );
  BUFx4_ASAP7_75t_R u_clkdiv_buf (.A(clkdiv_qn), .Y(clk_div2));

  // Lanes 0 to 3, each FFT feeding its FEC
  wire        lnk0_valid, lnk0_sof, lnk0_ready, lnk0_phase;
  wire [63:0] lnk0_data;

  fft_part u_fft0 (
    .clk(clk), .rst_n(fft_rst_n),
    .in_valid(fft0_in_valid), .in_sof(fft0_in_sof), .in_data(fft0_in_data), .in_ready(fft0_in_ready),
    .lnk_valid(lnk0_valid), .lnk_sof(lnk0_sof), .lnk_data(lnk0_data),
    .lnk_ready(lnk0_ready), .lnk_phase(lnk0_phase)
  );
  fec_part u_fec0 (
    .clk(clk_div2), .rst_n(fec_rst_n),
    .lnk_valid(lnk0_valid), .lnk_sof(lnk0_sof), .lnk_data(lnk0_data),
    .lnk_ready(lnk0_ready), .lnk_phase(lnk0_phase),
    .out_valid(fec0_out_valid), .out_sof(fec0_out_sof), .out_data(fec0_out_data)
  );

  wire        lnk1_valid, lnk1_sof, lnk1_ready, lnk1_phase;
  wire [63:0] lnk1_data;

  fft_part u_fft1 (
    .clk(clk), .rst_n(fft_rst_n),
    .in_valid(fft1_in_valid), .in_sof(fft1_in_sof), .in_data(fft1_in_data), .in_ready(fft1_in_ready),
    .lnk_valid(lnk1_valid), .lnk_sof(lnk1_sof), .lnk_data(lnk1_data),
    .lnk_ready(lnk1_ready), .lnk_phase(lnk1_phase)
  );
  fec_part u_fec1 (
    .clk(clk_div2), .rst_n(fec_rst_n),
    .lnk_valid(lnk1_valid), .lnk_sof(lnk1_sof), .lnk_data(lnk1_data),
    .lnk_ready(lnk1_ready), .lnk_phase(lnk1_phase),
    .out_valid(fec1_out_valid), .out_sof(fec1_out_sof), .out_data(fec1_out_data)
  );

  wire        lnk2_valid, lnk2_sof, lnk2_ready, lnk2_phase;
  wire [63:0] lnk2_data;

  fft_part u_fft2 (
    .clk(clk), .rst_n(fft_rst_n),
    .in_valid(fft2_in_valid), .in_sof(fft2_in_sof), .in_data(fft2_in_data), .in_ready(fft2_in_ready),
    .lnk_valid(lnk2_valid), .lnk_sof(lnk2_sof), .lnk_data(lnk2_data),
    .lnk_ready(lnk2_ready), .lnk_phase(lnk2_phase)
  );
  fec_part u_fec2 (
    .clk(clk_div2), .rst_n(fec_rst_n),
    .lnk_valid(lnk2_valid), .lnk_sof(lnk2_sof), .lnk_data(lnk2_data),
    .lnk_ready(lnk2_ready), .lnk_phase(lnk2_phase),
    .out_valid(fec2_out_valid), .out_sof(fec2_out_sof), .out_data(fec2_out_data)
  );

  wire        lnk3_valid, lnk3_sof, lnk3_ready, lnk3_phase;
  wire [63:0] lnk3_data;

  fft_part u_fft3 (
    .clk(clk), .rst_n(fft_rst_n),
    .in_valid(fft3_in_valid), .in_sof(fft3_in_sof), .in_data(fft3_in_data), .in_ready(fft3_in_ready),
    .lnk_valid(lnk3_valid), .lnk_sof(lnk3_sof), .lnk_data(lnk3_data),
    .lnk_ready(lnk3_ready), .lnk_phase(lnk3_phase)
  );
  fec_part u_fec3 (
    .clk(clk_div2), .rst_n(fec_rst_n),
    .lnk_valid(lnk3_valid), .lnk_sof(lnk3_sof), .lnk_data(lnk3_data),
    .lnk_ready(lnk3_ready), .lnk_phase(lnk3_phase),
    .out_valid(fec3_out_valid), .out_sof(fec3_out_sof), .out_data(fec3_out_data)
  );

  // Lane 4, link off chip
  fft_part u_fft4 (
    .clk(clk), .rst_n(fft_rst_n),
    .in_valid(fft4_in_valid), .in_sof(fft4_in_sof), .in_data(fft4_in_data), .in_ready(fft4_in_ready),
    .lnk_valid(fft4_lnk_valid), .lnk_sof(fft4_lnk_sof), .lnk_data(fft4_lnk_data),
    .lnk_ready(fft4_lnk_ready), .lnk_phase(fft4_lnk_phase)
  );

endmodule
