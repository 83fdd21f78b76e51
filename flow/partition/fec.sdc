# FEC partition constraints, in ps and fF

set clk_period  1000
set chip_period 1500

source /opt/signoff/sdc.tcl

# Clock
# The FEC's own limit, shorter than clk_div2's 3000 ps at the top, where
# it runs at twice the chip period. No driving cell on clk:
# write_timing_model would add its delay to every arc of the abstract. The
# slew stands for the top's final trunk stage.
create_clock -name clk -period $clk_period [get_ports clk]
set_input_transition 20 [get_ports clk]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Link budgets
# Link paths get one chip period, although clk_div2 is twice as long at the
# top, because the FFT may launch at any chip clock edge. Of that period, the
# sending partition owns 30% from its register to its pin, the receiving
# partition 30% from its pin to its register, and the channel and the skew
# between instances the remaining 40%. For hold, every link output holds its data at least
# 15 ps past the clock edge, and every link input assumes it changes right at
# the edge.
set output_max [expr {0.30 * $chip_period}]
set input_max  [expr {0.30 * $chip_period}]
set output_min 15
set input_min  0
set outside [at_mean_arrival clk]

# Link from the FFT
set link_inputs [get_ports {lnk_valid lnk_sof lnk_data[*]}]
set_input_delay {*}$outside -max [expr {$clk_period - $input_max}] $link_inputs
set_input_delay {*}$outside -min $input_min $link_inputs

# Link to the FFT
set link_outputs [get_ports {lnk_ready lnk_phase}]
set_output_delay {*}$outside -max [expr {$clk_period - $output_max}] $link_outputs
set_output_delay {*}$outside -min [expr {-$output_min}] $link_outputs

# Decoded output
# The chip's environment of this port is not specified, so it has the link's
# budgets.
set decoded_outputs [get_ports {out_valid out_sof out_data[*]}]
set_output_delay {*}$outside -max [expr {$clk_period - $output_max}] $decoded_outputs
set_output_delay {*}$outside -min [expr {-$output_min}] $decoded_outputs

# Reset
# rst_n is asynchronous and feeds the first stage of the reset synchronizer.
# Its path is bounded by the link input's share, and it has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $input_max -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
