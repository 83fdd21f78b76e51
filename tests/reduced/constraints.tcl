# Constraint checks on the placed start

set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set failures 0

proc result {name faults} {
  global mode failures
  if {[llength $faults] == 0} {
    puts "PASS constraints.$mode.$name"
  } else {
    puts "FAIL constraints.$mode.$name: [llength $faults] fault(s)"
    foreach fault [lrange $faults 0 11] {
      puts "  $fault"
    }
    incr failures
  }
}

# Read the design and its constraints
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Every instance must have its Liberty cell, or its paths are not timed
set faults {}
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend faults "[get_full_name $instance] has no Liberty cell"
  }
}
result link $faults
if {[llength $faults] > 0} {
  exit 1
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL constraints.$mode.read_sdc: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# Check the setup: every endpoint constrained, every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set faults {}
foreach line [split $report \n] {
  if {[string trim $line] ne ""} {
    lappend faults [string trim $line]
  }
}
result check_setup $faults

# Find the mode's clocks: one on a chip port, one generated from it
set masters {}
set generated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated $clock
  } elseif {[llength [get_property $clock sources]] > 0} {
    lappend masters $clock
  }
}
set faults {}
if {[llength $masters] != 1} {
  lappend faults "[llength $masters] port clocks ([lmap c $masters {get_name $c}]), expected 1"
}
if {[llength $generated] != 1} {
  lappend faults "[llength $generated] generated clocks, expected 1"
}
result clocks $faults
if {[llength $masters] != 1 || [llength $generated] != 1} {
  exit 1
}
set master [lindex $masters 0]
set divided [lindex $generated 0]

# The divided clock: half the master's rate, on the divider's dont-touch buffer
set faults {}
set master_period [get_property $master period]
set divided_period [get_property $divided period]
if {abs($divided_period - 2 * $master_period) > 0.01} {
  lappend faults "[get_name $divided] period $divided_period, expected 2 x $master_period"
}
set sources [lmap pin [get_property $divided sources] {get_full_name $pin}]
if {[llength $sources] != 1} {
  lappend faults "[get_name $divided] has [llength $sources] source pins"
} else {
  set buffer [get_cells -of_objects [get_pins [lindex $sources 0]]]
  set cell [get_name [get_property $buffer liberty_cell]]
  if {![string match BUF* $cell]} {
    lappend faults "[get_name $divided] is on [lindex $sources 0] ($cell), not a buffer output"
  }
}
result divided_clock $faults

# Every partition clock port sees exactly one clock: the master on the FFTs,
# the divided clock on the FECs. A stray clock means a missing case analysis.
set faults {}
set ports 0
foreach instance [get_cells *] {
  set liberty_cell [get_property $instance liberty_cell]
  if {$liberty_cell in {"" NULL} || ![regexp {^(fft|fec)_} [get_name $liberty_cell] - family]} {
    continue
  }
  set pin [get_pins [get_full_name $instance]/clk]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set expected [get_name [expr {$family eq "fft" ? $master : $divided}]]
  if {$clocks ne [list $expected]} {
    lappend faults "[get_full_name $pin] sees {$clocks}, expected $expected"
  }
  incr ports
}
if {$ports == 0} {
  lappend faults "no partition clock ports found"
}
result partition_clocks $faults

# The mode select is held by case analysis, 0 for func and 1 for test
set faults {}
set select [get_ports -quiet test_mode]
if {[llength $select] != 1} {
  lappend faults "no chip input test_mode"
} else {
  set value [sta::pin_case_logic_value [sta::get_port_pin $select]]
  set expected [expr {$mode eq "func" ? 0 : 1}]
  if {$value ne $expected} {
    lappend faults "test_mode case value '$value', expected $expected"
  }
}
result mode_select $faults

# Every chip input and output is timed for setup. Hold on a port may be
# waived, so only the max path is required. The two clock inputs, and a port
# held constant by case analysis, are left out.
set faults {}
set clock_sources {clk_func clk_test}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_sources [get_full_name $pin]
  }
}
proc timed {direction port min_max} {
  set paths [find_timing_paths $direction $port -path_delay $min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    return 0
  }
  return [string is double -strict [get_property [lindex $paths 0] slack]]
}
# An input that ends on a partition pin which the partition's abstract does
# not time, such as a data bit that a small partition leaves unread, is
# listed apart rather than failed.
set unused {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  if {[timed -from $port max]} {
    continue
  }
  set ends {}
  foreach path [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  set untimed_partition_pins 0
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || ![regexp {^(fft|fec)_} [get_property $cell ref_name]] || [get_property $end direction] ne "input"} {
      continue
    }

    # A check arc of the abstract runs from the partition's own clock pin
    set checked 0
    foreach edge [get_timing_edges -to $end] {
      if {[get_cells -of_objects [get_property $edge from_pin]] eq $cell} {
        set checked 1
      }
    }
    if {!$checked} {
      incr untimed_partition_pins
    }
  }
  if {[llength $ends] > 0 && $untimed_partition_pins == [llength $ends]} {
    lappend unused $name
  } else {
    lappend faults "input $name has no timed path"
  }
}
if {[llength $unused] > 0} {
  puts "constraints.$mode: [llength $unused] inputs end only on partition pins that the abstracts do not time ([lindex $unused 0] ...)"
}
foreach port [all_outputs] {
  if {![timed -to $port max]} {
    lappend faults "output [get_full_name $port] has no timed path"
  }
}
result io_delays $faults

# Every link between partitions is timed
set faults {}
set paths [find_timing_paths -from [get_pins -hierarchical */lnk_*] -path_delay max -group_path_count 1000]
if {[llength $paths] == 0} {
  lappend faults "no timed path from a partition link pin"
}
foreach path $paths {
  if {![string is double -strict [get_property $path slack]]} {
    lappend faults "unconstrained link path to [get_full_name [get_property $path endpoint]]"
  }
}
result link_paths $faults

# The partitions' settings
# The chip period is the shortest that both partitions meet, max(P_fft,
# P_fec / 2), and each partition's link budgets take it as chip_period. The
# views must have been hardened at the period and utilization that the flow
# now gives.
set faults {}
set fft_period {}
set fec_period {}
foreach {partition settings view utilization built_utilization} $::env(CHECK_PARTITIONS) {
  if {[catch {open $settings} channel]} {
    lappend faults "$partition: cannot read its SDC '$settings'"
    continue
  }
  set text [read $channel]
  close $channel
  foreach name {clk_period chip_period} {
    set given($name) {}
    if {![regexp -line "^set $name +(\[0-9.\]+)$" $text - given($name)]} {
      lappend faults "$settings sets no $name"
    }
  }
  if {$given(chip_period) ne "" && abs($given(chip_period) - $master_period) > 0.01} {
    lappend faults "$partition has chip_period $given(chip_period) in $settings, the chip [format %g $master_period]"
  }
  if {[catch {open $view} channel]} {
    lappend faults "$partition: cannot read its view's SDC $view"
  } else {
    set text [read $channel]
    close $channel
    if {![regexp -line {^create_clock .*-period ([0-9.]+)} $text - built]} {
      lappend faults "no clock period in $view"
    } elseif {$given(clk_period) ne "" && abs($built - $given(clk_period)) > 0.01} {
      lappend faults "$partition was hardened at [format %g $built], $settings gives $given(clk_period)"
    }
  }
  if {![string is double -strict $utilization] || ![string is double -strict $built_utilization]} {
    lappend faults "$partition utilization '$utilization' in the flow, '$built_utilization' in its floorplan log"
  } elseif {abs($utilization - $built_utilization) > 0.01} {
    lappend faults "$partition was hardened at $built_utilization% utilization, the flow gives $utilization%"
  }
  set [string range $partition 0 2]_period $given(clk_period)
}
if {$fft_period eq "" || $fec_period eq ""} {
  lappend faults "no FFT or FEC partition period"
} elseif {abs(max($fft_period, $fec_period / 2.0) - $master_period) > 0.01} {
  lappend faults "chip period [format %g $master_period], expected max($fft_period, $fec_period / 2)"
}
result partition_settings $faults

exit [expr {$failures > 0}]
