# chip_mixed, functional mode
# Times in ps, capacitances in fF

set period 1500

# Mode
# Hold the mux select low so that the root mux passes clk_func.
set_case_analysis 0 [get_ports test_mode]

# Hold the idle test clock too, so that its port needs no input delay
set_case_analysis 0 [get_ports clk_test]

# Functional clock
create_clock -name clk_func -period $period [get_ports clk_func]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_func]

# Divided clock
# Create it on the divider's dont-touch buffer. On the register's own output
# the clock tree builder crashes.
create_generated_clock -name clk_div2 -master_clock clk_func -divide_by 2 \
  -source [get_pins u_clkdiv_reg/CLK] [get_pins u_clkdiv_buf/Y]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board interface
# The board clocks its devices from the clock at the chip's clock port. The
# chip has no PLL, so every port path counts the insertion delay up to its
# register. The board launches the chip's inputs after the falling edge and
# captures its outputs at the rising edge, which centres the inputs on an
# insertion delay of up to about half a period. The figures are assumptions,
# derived in the test chip document.
create_clock -name board -period $period
create_clock -name board_div2 -period [expr {2 * $period}]
set launch_min 150
set launch_max 450
set capture_max 300
set capture_min -50

# Port environment
set data_inputs [get_ports {fft_rst_n fec_rst_n div_rst_n fft*_in_valid fft*_in_sof fft*_in_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# FFT input streams, FFT reset and divider reset
set fft_inputs [get_ports {fft_rst_n div_rst_n fft*_in_valid fft*_in_sof fft*_in_data[*]}]
set_input_delay -clock board -clock_fall -max $launch_max $fft_inputs
set_input_delay -clock board -clock_fall -min $launch_min $fft_inputs
set fft_outputs [get_ports {fft*_in_ready}]
set_output_delay -clock board -max $capture_max $fft_outputs
set_output_delay -clock board -min $capture_min $fft_outputs

# Off-chip links
# The FFT without an FEC sends its link to a board device, which runs it
# on the board clock like the input streams.
set link_inputs [get_ports {fft*_lnk_ready fft*_lnk_phase}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $link_inputs
set_input_delay -clock board -clock_fall -max $launch_max $link_inputs
set_input_delay -clock board -clock_fall -min $launch_min $link_inputs
set link_outputs [get_ports {fft*_lnk_valid fft*_lnk_sof fft*_lnk_data[*]}]
set_output_delay -clock board -max $capture_max $link_outputs
set_output_delay -clock board -min $capture_min $link_outputs

# FEC output streams and FEC reset
# The board's half-rate clock is in phase with clk_div2 once both dividers
# leave reset together.
set fec_outputs [get_ports {fec*_out_valid fec*_out_sof fec*_out_data[*]}]
set_output_delay -clock board_div2 -max $capture_max $fec_outputs
set_output_delay -clock board_div2 -min $capture_min $fec_outputs
set_input_delay -clock board_div2 -clock_fall -max $launch_max [get_ports fec_rst_n]
set_input_delay -clock board_div2 -clock_fall -min $launch_min [get_ports fec_rst_n]
