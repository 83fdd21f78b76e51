# Toy chip generator
#
# Run in openroad. openroad passes no arguments to a script, so they come in
# the environment variable TOY_ARGS, or in ::argv when a caller sets it and
# sources this file:
#
#   TOY_ARGS="build/tcl-dev/toy" openroad -exit -no_splash tests/cases/toy/make_toy.tcl
#
# TOY_ARGS is "FOLDER ?OPTION VALUE ...?". Options:
#
#   -no_arcs MASTER    leave out the clock-tree path arcs of MASTER's clock pin
#                      (toy_a or toy_b) in every corner
#   -shift PS          add PS to toy_b's slow arcs and PS/2 to its fast arcs
#                      (a rehardened partition)
#   -top_register 1    add a top register u_top_reg on the clock clk
#   -clock_gate 1      clock u_a1 through a clock gate u_gate on clk
#   -logic N           movable buffers in a channel (default 12)
#   -mixed 1           the mixed arrangement below instead of the 2x2 one
#   -obstacles 0       leave out the blockages of either arrangement
#
# Every run with the same arguments writes the same files. FOLDER gets:
#
#   toy.lef                  partitions toy_a and toy_b (CLASS BLOCK)
#   toy_ss.lib, toy_ff.lib   their abstracts, with min/max_clock_tree_path
#   toy_top.v                top netlist
#   toy_top.func.sdc         functional mode (clk_func, clk_div2)
#   toy_top.test.sdc         test mode (clk_test, clk_div2)
#   toy_top.odb              placed top
#   toy.config.tcl           sinope configuration for the toy
#
# The top has four partitions in a 2x2 arrangement with channels of about
# 25 um. u_a0 and u_a1 (toy_a, u_a1 mirrored about the y axis) run on clk,
# the output of a clock mux of library gates. u_b0 and u_b1 (toy_b, u_b1
# mirrored about the x axis) run on clk_div2, made by the divider u_div and
# its dont-touch buffer u_div_buf. The nets test_mode and clk_test are
# dont-touch. Partitions carry a 2 um halo, and the channels hold a placement
# blockage and an M7 routing blockage.
#
# The mixed arrangement is larger (140.4 by 113.4 um) and has the partitions
# off any grid in all four orientations: u_a0 R0, u_a1 R180, u_b0 MX and u_b1
# MY. The clock cells sit in the lower left corner. u_b0 stands 4.872 um
# above u_a1, and its clock port opens into that narrow channel, which keeps
# three rows between the halos. A routing blockage on M6 and M7 closes the
# channel's west end, and a block footprint with its halo, blocked for
# placement and for routing on M1 to M7, stands on the bottom edge between
# u_a1 and u_a0. Each obstacle lengthens the shortest channel path from the
# clock cells to one port (u_b0 and u_a0), and u_b0 stays reachable only
# through the narrow channel's east end.

# Arguments
if {[info exists ::argv] && [llength $::argv] > 0} {
  set toy_args $::argv
} elseif {[info exists ::env(TOY_ARGS)]} {
  set toy_args $::env(TOY_ARGS)
} else {
  puts stderr "make_toy: give the output folder in TOY_ARGS"
  exit 1
}
set toy(out) [lindex $toy_args 0]
array set toy {-no_arcs {} -shift 0 -top_register 0 -clock_gate 0 -logic 12 -mixed 0 -obstacles 1}
foreach {option value} [lrange $toy_args 1 end] {
  if {![info exists toy($option)] || $option eq "out"} {
    puts stderr "make_toy: unknown option $option"
    exit 1
  }
  set toy($option) $value
}
if {$toy(-no_arcs) ni {{} toy_a toy_b}} {
  puts stderr "make_toy: -no_arcs takes toy_a or toy_b"
  exit 1
}
foreach option {-mixed -obstacles} {
  if {$toy($option) ni {0 1}} {
    puts stderr "make_toy: $option takes 0 or 1"
    exit 1
  }
}
file mkdir $toy(out)
set out [file normalize $toy(out)]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "make_toy: writing the toy chip to $out"

# Partition outlines (pins on the M4 and M5 track grids, also when mirrored)
set part_width 29.592
set part_height 22.68
array set pins {
  toy_a {{clk W M4 11.292 CLOCK INPUT} {din S M5 8.172 SIGNAL INPUT} {dout E M4 5.772 SIGNAL OUTPUT}}
  toy_b {{clk N M5 14.604 CLOCK INPUT} {din W M4 5.772 SIGNAL INPUT} {dout E M4 16.812 SIGNAL OUTPUT}}
}

# Write the partition LEF
proc pin_rect {side position width height} {
  set depth 0.4
  set half 0.012
  switch $side {
    W {return [list 0 [expr {$position - $half}] $depth [expr {$position + $half}]]}
    E {return [list [expr {$width - $depth}] [expr {$position - $half}] $width [expr {$position + $half}]]}
    S {return [list [expr {$position - $half}] 0 [expr {$position + $half}] $depth]}
    N {return [list [expr {$position - $half}] [expr {$height - $depth}] [expr {$position + $half}] $height]}
  }
}

proc obstruction_rects {layer pin_list width height} {
  set rects [list [list 0 0 $width $height]]
  foreach pin $pin_list {
    lassign $pin name side pin_layer position
    if {$pin_layer ne $layer} { continue }
    lassign [pin_rect $side $position $width $height] x0 y0 x1 y1
    set clearance 0.2
    set notch [list [expr {max(0, $x0 - $clearance)}] [expr {max(0, $y0 - $clearance)}] \
                   [expr {min($width, $x1 + $clearance)}] [expr {min($height, $y1 + $clearance)}]]
    set split {}
    foreach rect $rects {
      lassign $rect a0 b0 a1 b1
      lassign $notch n0 m0 n1 m1
      if {$n0 >= $a1 || $n1 <= $a0 || $m0 >= $b1 || $m1 <= $b0} {
        lappend split $rect
        continue
      }
      if {$m0 > $b0} { lappend split [list $a0 $b0 $a1 $m0] }
      if {$m1 < $b1} { lappend split [list $a0 $m1 $a1 $b1] }
      set c0 [expr {max($b0, $m0)}]
      set c1 [expr {min($b1, $m1)}]
      if {$n0 > $a0} { lappend split [list $a0 $c0 $n0 $c1] }
      if {$n1 < $a1} { lappend split [list $n1 $c0 $a1 $c1] }
    }
    set rects $split
  }
  return $rects
}

set lef [open $out/toy.lef w]
puts $lef "# Generated by tests/cases/toy/make_toy.tcl"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach master {toy_a toy_b} {
  puts $lef "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $master 0 0 ;"
  puts $lef "  SIZE $part_width BY $part_height ;\n  SYMMETRY X Y ;"
  foreach pin $pins($master) {
    lassign $pin name side layer position use direction
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT [join [pin_rect $side $position $part_width $part_height]] ;"
    puts $lef "    END\n  END $name"
  }
  puts $lef "  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    puts $lef "    LAYER $layer ;"
    foreach rect [obstruction_rects $layer $pins($master) $part_width $part_height] {
      puts $lef "      RECT [join [lmap value $rect {format %.3f $value}]] ;"
    }
  }
  puts $lef "  END\nEND $master\n"
}
puts $lef "END LIBRARY"
close $lef

# Write the partition abstracts
# Clock-tree path arcs in ps: slow min, slow max, fast min, fast max
array set arcs {toy_a {150 170 78 90} toy_b {180 200 96 108}}
lassign $arcs(toy_b) slow_min slow_max fast_min fast_max
set half_shift [expr {$toy(-shift) / 2.0}]
set arcs(toy_b) [list [expr {$slow_min + $toy(-shift)}] [expr {$slow_max + $toy(-shift)}] \
                     [expr {$fast_min + $half_shift}] [expr {$fast_max + $half_shift}]]

proc scalar {name value} {
  return "$name (scalar) { values (\"[format %.1f $value]\"); }"
}

foreach corner {ss ff} voltage {0.63 0.77} temperature {100 25} scale {1.0 0.55} {
  set lib [open $out/toy_$corner.lib w]
  puts $lib "/* Generated by tests/cases/toy/make_toy.tcl */"
  puts $lib "library (toy_$corner) {"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";"
  puts $lib "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";"
  puts $lib "  leakage_power_unit : \"1nW\";\n  capacitive_load_unit (1,ff);"
  puts $lib "  nom_process : 1;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;"
  foreach edge {rise fall} {
    puts $lib "  slew_lower_threshold_pct_$edge : 10;\n  slew_upper_threshold_pct_$edge : 90;"
    puts $lib "  input_threshold_pct_$edge : 50;\n  output_threshold_pct_$edge : 50;"
  }
  puts $lib "  slew_derate_from_library : 1;"
  foreach master {toy_a toy_b} {
    lassign $arcs($master) slow_min slow_max fast_min fast_max
    if {$corner eq "ss"} {
      set tree_min $slow_min
      set tree_max $slow_max
    } else {
      set tree_min $fast_min
      set tree_max $fast_max
    }
    puts $lib "  cell ($master) {\n    area : [format %.3f [expr {$part_width * $part_height}]];"
    puts $lib "    is_macro_cell : true;\n    dont_use : true;\n    dont_touch : true;"
    puts $lib "    pin (clk) {\n      direction : input;\n      clock : true;\n      capacitance : 2.4;"
    if {$toy(-no_arcs) ne $master} {
      foreach type {min_clock_tree_path max_clock_tree_path} value [list $tree_min $tree_max] {
        puts $lib "      timing () {\n        timing_type : $type;\n        timing_sense : positive_unate;"
        puts $lib "        [scalar cell_rise $value]\n        [scalar cell_fall $value]\n      }"
      }
    }
    puts $lib "    }"
    puts $lib "    pin (din) {\n      direction : input;\n      capacitance : 0.9;"
    foreach type {setup_rising hold_rising} value {30 12} {
      set value [expr {$value * $scale}]
      puts $lib "      timing () {\n        related_pin : \"clk\";\n        timing_type : $type;"
      puts $lib "        [scalar rise_constraint $value]\n        [scalar fall_constraint $value]\n      }"
    }
    puts $lib "    }"
    puts $lib "    pin (dout) {\n      direction : output;\n      max_capacitance : 46.08;"
    puts $lib "      timing () {\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
    set clock_to_out [expr {($tree_min + $tree_max) / 2.0 + 60 * $scale}]
    puts $lib "        [scalar cell_rise $clock_to_out]\n        [scalar cell_fall $clock_to_out]"
    puts $lib "        [scalar rise_transition [expr {18 * $scale}]]\n        [scalar fall_transition [expr {16 * $scale}]]\n      }"
    puts $lib "    }\n  }"
  }
  puts $lib "}"
  close $lib
}

# Write the top netlist
set cell_suffix _ASAP7_75t_R
set verilog [open $out/toy_top.v w]
puts $verilog "// Generated by tests/cases/toy/make_toy.tcl"
puts $verilog "module toy_top (clk_func, clk_test, test_mode, din, dout);"
puts $verilog "  input clk_func, clk_test, test_mode, din;\n  output dout;"
set wires {test_mode_n clk div_qn clk_div2 din_buf a0_b0 a1_b1 b0_a1 b1_out}
for {set index 0} {$index < $toy(-logic)} {incr index} { lappend wires chain$index }
if {$toy(-clock_gate)} { lappend wires clk_gated }
puts $verilog "  wire [join $wires {, }];"
puts $verilog "  INVx1$cell_suffix u_tm_inv (.A(test_mode), .Y(test_mode_n));"
puts $verilog "  AO22x2$cell_suffix u_clk_mux (.A1(clk_func), .A2(test_mode_n), .B1(clk_test), .B2(test_mode), .Y(clk));"
puts $verilog "  DFFHQNx1$cell_suffix u_div (.CLK(clk), .D(div_qn), .QN(div_qn));"
puts $verilog "  BUFx2$cell_suffix u_div_buf (.A(div_qn), .Y(clk_div2));"
set chain_in din
for {set index 0} {$index < $toy(-logic)} {incr index} {
  puts $verilog "  BUFx2$cell_suffix u_logic$index (.A($chain_in), .Y(chain$index));"
  set chain_in chain$index
}
puts $verilog "  BUFx2$cell_suffix u_in_buf (.A($chain_in), .Y(din_buf));"
set a1_clock clk
if {$toy(-clock_gate)} {
  puts $verilog "  ICGx1$cell_suffix u_gate (.CLK(clk), .ENA(test_mode_n), .SE(1'b0), .GCLK(clk_gated));"
  set a1_clock clk_gated
}
puts $verilog "  toy_a u_a0 (.clk(clk), .din(din_buf), .dout(a0_b0));"
puts $verilog "  toy_a u_a1 (.clk($a1_clock), .din(b0_a1), .dout(a1_b1));"
puts $verilog "  toy_b u_b0 (.clk(clk_div2), .din(a0_b0), .dout(b0_a1));"
puts $verilog "  toy_b u_b1 (.clk(clk_div2), .din(a1_b1), .dout(b1_out));"
puts $verilog "  BUFx2$cell_suffix u_out_buf (.A(b1_out), .Y(dout));"
if {$toy(-top_register)} {
  puts $verilog "  DFFHQNx1$cell_suffix u_top_reg (.CLK(clk), .D(din_buf), .QN());"
}
puts $verilog "endmodule"
close $verilog

# Write the constraints of both modes
foreach mode {func test} source {clk_func clk_test} period {1000 2000} case {0 1} {
  set sdc [open $out/toy_top.$mode.sdc w]
  puts $sdc "# Generated by tests/cases/toy/make_toy.tcl"
  puts $sdc "create_clock -name $source -period $period \[get_ports $source\]"
  puts $sdc "set_input_transition 20 \[get_ports $source\]"
  puts $sdc "create_generated_clock -name clk_div2 -source \[get_pins u_clk_mux/Y\] -divide_by 2 \[get_pins u_div_buf/Y\]"
  puts $sdc "set_case_analysis $case \[get_ports test_mode\]"
  puts $sdc "set_input_delay 100 -clock $source \[get_ports din\]"
  puts $sdc "set_output_delay 100 -clock clk_div2 \[get_ports dout\]"
  close $sdc
}

# Read the kit and the toy views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $out/toy.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_211120.lib.gz \
                 $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                 $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty $lib
}
read_liberty $out/toy_ss.lib
read_verilog $out/toy_top.v
link_design toy_top

# Floorplan
# Every outline corner of the mixed arrangement is on the 0.048 um grid of
# M4 and M5, so the pins stay on their tracks in every orientation.
if {$toy(-mixed)} {
  set die {0 0 140.4 113.4}
  set core {2.16 2.16 138.24 111.24}
  set placements {u_a0 84.0 11.04 R0 u_a1 18.0 16.08 R180 u_b0 21.6 43.632 MX u_b1 69.984 79.968 MY}
} else {
  set die {0 0 120.96 108.0}
  set core {2.16 2.16 118.8 105.84}
  set placements {u_a0 17.28 17.28 R0 u_a1 73.44 17.28 MY u_b0 17.28 64.8 R0 u_b1 73.44 64.8 MX}
}
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [um 2] [um 2] [um 2] [um 2]
}
cut_rows -halo_width_x 2 -halo_width_y 2

# Mark blockages
# The footprint's rectangle holds its 2 um halo. Its rows are kept, so that
# only the blockage keeps trunk cells off them.
set tech [ord::get_db_tech]
if {$toy(-obstacles) && $toy(-mixed)} {
  odb::dbBlockage_create $block [um 55] [um 2.16] [um 77] [um 30]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [um 55] [um 0] [um 77] [um 30]
  }
  foreach layer {M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [um 18] [um 38] [um 28] [um 44.4]
  }
} elseif {$toy(-obstacles)} {
  odb::dbBlockage_create $block [um 50] [um 4] [um 70] [um 12]
  odb::dbObstruction_create $block [$tech findLayer M7] [um 4] [um 48] [um 12] [um 56]
}

# Place the chip pins
if {$toy(-mixed)} {
  set chip_pins {
    clk_func M4 0 6.012 {0.4 0.024} clk_test M4 0 6.972 {0.4 0.024} test_mode M4 0 7.932 {0.4 0.024}
    din M4 0 30.012 {0.4 0.024} dout M4 140.4 75.996 {0.4 0.024}
  }
} else {
  set chip_pins {
    clk_func M5 60.012 0 {0.024 0.4} clk_test M5 60.972 0 {0.024 0.4} test_mode M5 61.932 0 {0.024 0.4}
    din M4 0 30.012 {0.4 0.024} dout M4 120.96 75.996 {0.4 0.024}
  }
}
foreach {name layer x y size} $chip_pins {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Place the top cells in the channels
if {$toy(-mixed)} {
  set place {
    u_tm_inv 4 8 u_clk_mux 6 8 u_div 5 5 u_div_buf 7.5 5
    u_in_buf 10 30 u_out_buf 120 76 u_top_reg 4 11 u_gate 8 11
  }
} else {
  set place {
    u_tm_inv 57 52 u_clk_mux 59 52 u_div 58 47 u_div_buf 60 47
    u_in_buf 10 30 u_out_buf 110 76 u_top_reg 56 57 u_gate 62 57
  }
}
for {set index 0} {$index < $toy(-logic)} {incr index} {
  lappend place u_logic$index [expr {54 + ($index % 4) * 3}] [expr {44.82 + ($index / 4) * 1.08}]
}
foreach {name x y} $place {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Mark the dont-touch objects
foreach name {test_mode clk_test} {
  [$block findNet $name] setDoNotTouch 1
}
[$block findInst u_div_buf] setDoNotTouch 1

write_db $out/toy_top.odb
puts "make_toy: wrote $out/toy_top.odb"

# Write the sinope configuration
set lib_dir $platform/lib/NLDM
set config [open $out/toy.config.tcl w]
puts $config "# Generated by tests/cases/toy/make_toy.tcl"
puts $config "set sinope(db) $out/toy_top.odb"
puts $config "set sinope(corners) {ss ff}"
foreach corner {ss ff} tag {SS FF} {
  set files [list \
    $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
    $out/toy_$corner.lib]
  puts $config "set sinope(liberty,$corner) {$files}"
}
puts $config "set sinope(modes) {func test}"
puts $config "set sinope(sdc,func) $out/toy_top.func.sdc"
puts $config "set sinope(sdc,test) $out/toy_top.test.sdc"
puts $config "set sinope(cells) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}"
puts $config "set sinope(layers) {M6 M7}"
puts $config "set sinope(ndr) sinope_trunk"
puts $config "set sinope(prefix) sinope_"
puts $config "set sinope(slew_limit) 60"
puts $config "set sinope(work) $out/work"
close $config
puts "make_toy: wrote $out/toy.config.tcl"
