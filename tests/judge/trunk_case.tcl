# Routed trunk case for the structure audit

set out $::env(CASE_OUT)
set variant $::env(CASE_VARIANT)
file mkdir $out/final
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Write the partition abstract
set stream [open $out/case_part.lef w]
puts $stream {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO case_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M2 ;
        RECT 0 9.98 0.2 10.02 ;
    END
  END clk
END case_part
END LIBRARY}
close $stream

# Place a port, one buffer, two buffers, four final buffers and four
# partitions, in um. Each variant breaks one thing: a level of two cells
# (mixed), a long level-2 branch (long), a level-2 branch just over the
# spread limit (edge) or an extra level (deep).
set level2_master BUFx4_ASAP7_75t_R
if {$variant eq "mixed"} {
  set level2_master BUFx4_ASAP7_75t_L
}
set cells [list \
  u_l1 BUFx4_ASAP7_75t_R 20 70.2 \
  u_l2a BUFx4_ASAP7_75t_R 60 35.1 \
  u_l2b $level2_master 60 105.3 \
  u_f0 BUFx2_ASAP7_75t_R 120 19.98 \
  u_f1 BUFx2_ASAP7_75t_R 120 49.95 \
  u_f2 BUFx2_ASAP7_75t_R 120 89.91 \
  u_f3 BUFx2_ASAP7_75t_R 120 119.88 \
  u_p0 case_part 150 10 \
  u_p1 case_part 150 40 \
  u_p2 case_part 150 80 \
  u_p3 case_part 150 110]
set nets {
  clk {{PIN clk} {u_l1 A}}
  n_l2a {{u_l2a Y} {u_f0 A} {u_f1 A}}
  n_l2b {{u_l2b Y} {u_f2 A} {u_f3 A}}
  n_f0 {{u_f0 Y} {u_p0 clk}}
  n_f1 {{u_f1 Y} {u_p1 clk}}
  n_f2 {{u_f2 Y} {u_p2 clk}}
  n_f3 {{u_f3 Y} {u_p3 clk}}
}
if {$variant eq "deep"} {
  lappend cells u_l1b BUFx4_ASAP7_75t_R 40 105.3
  lappend nets n_l1 {{u_l1 Y} {u_l2a A} {u_l1b A}} n_l1b {{u_l1b Y} {u_l2b A}}
} else {
  lappend nets n_l1 {{u_l1 Y} {u_l2a A} {u_l2b A}}
}

# Write the placed netlist as DEF
set stream [open $out/trunk_case.def w]
puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN trunk_case ;"
puts $stream "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 200000 140000 ) ;"
puts $stream "COMPONENTS [expr {[llength $cells] / 4}] ;"
foreach {name master x y} $cells {
  puts $stream "- $name $master + PLACED ( [expr {round($x * 1000)}] [expr {round($y * 1000)}] ) N ;"
}
puts $stream "END COMPONENTS\nPINS 1 ;"
puts $stream "- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M2 ( -100 -20 ) ( 100 20 ) + PLACED ( 100 70000 ) N ;"
puts $stream "END PINS\nNETS [expr {[llength $nets] / 2}] ;"
foreach {net pins} $nets {
  puts $stream "- $net [join [lmap pin $pins {string cat "( " [join $pin " "] " )"}] " "] + USE CLOCK ;"
}
puts $stream "END NETS\nEND DESIGN"
close $stream

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $out/case_part.lef
read_def $out/trunk_case.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set via12 [$tech findVia VIA12]

proc centre {name} {
  set iterm [$::block findITerm $name]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Route a net as M2 paths with a via at each cell pin. Each branch is a list
# of points. A branch that starts away from the driver starts on an earlier
# branch, and its expected length counts the earlier branch up to there.
set expected [open $out/expected.txt w]
proc route {net driver branches} {
  global block m1 m2 via12 expected
  set wire [odb::dbWire_create [$block findNet $net]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set start [lindex $branches 0 1 0]
  foreach branch $branches {
    lassign $branch load points offset
    if {$driver ne "PIN" && [lindex $points 0] eq $start} {
      $encoder newPath $m1 ROUTED
      $encoder addPoint {*}[lindex $points 0]
      $encoder addTechVia $via12
    } else {
      $encoder newPath $m2 ROUTED
      $encoder addPoint {*}[lindex $points 0]
    }
    foreach point [lrange $points 1 end] {
      $encoder addPoint {*}$point
    }
    if {![string match u_p* $load]} {
      $encoder addTechVia $via12
    }
    puts $expected "expect $net $load [format %.3f [expr {($offset + [manhattan $points]) / 1000.0}]]"
  }
  $encoder end
}

# Level 1: the port to the first buffer
lassign [centre u_l1/A] ax ay
route clk PIN [list [list u_l1/A [list {100 70000} [list $ax 70000] [list $ax $ay]] 0]]

# Level 2: the second branch leaves the first part way along its first run
lassign [centre u_l1/Y] yx yy
lassign [centre u_l2a/A] ax ay
set first [list [list $yx $yy] [list 40000 $yy] [list 40000 $ay] [list $ax $ay]]
if {$variant eq "deep"} {
  lassign [centre u_l1b/A] bx by
  set second [list [list 30000 $yy] [list 30000 $by] [list $bx $by]]
  route n_l1 u_l1/Y [list [list u_l2a/A $first 0] [list u_l1b/A $second [expr {30000 - $yx}]]]
  lassign [centre u_l1b/Y] yx yy
  lassign [centre u_l2b/A] bx by
  route n_l1b u_l1b/Y [list [list u_l2b/A [list [list $yx $yy] [list $bx $yy] [list $bx $by]] 0]]
} else {
  lassign [centre u_l2b/A] bx by
  set second [list [list 30000 $yy] [list 30000 $by] [list $bx $by]]
  # The edge jog makes the branch 5.0017% longer, which rounds to 5.00%
  if {$variant in {long edge}} {
    set jog [expr {$variant eq "long" ? 6000 : 1873}]
    set second [list [list 30000 $yy] [list 30000 $by] [list 35000 $by] [list 35000 [expr {$by + $jog}]] \
                  [list 45000 [expr {$by + $jog}]] [list 45000 $by] [list $bx $by]]
  }
  route n_l1 u_l1/Y [list [list u_l2a/A $first 0] [list u_l2b/A $second [expr {30000 - $yx}]]]
}

# Final stages: two loads per level-2 buffer, then one port each
foreach {net driver loads} {n_l2a u_l2a {u_f0 u_f1} n_l2b u_l2b {u_f2 u_f3}} {
  lassign [centre $driver/Y] yx yy
  set branches {}
  foreach load $loads {
    lassign [centre $load/A] lx ly
    set points [list [list $yx $yy] [list [expr {$yx + 20000}] $yy] [list [expr {$yx + 20000}] $ly] [list $lx $ly]]

    # Give u_l2b's branches a 0.6 um jog, so that the two drivers' branches differ
    if {$driver eq "u_l2b"} {
      set points [linsert $points 1 [list [expr {$yx + 5000}] $yy] [list [expr {$yx + 5000}] [expr {$yy + 300}]] \
                    [list [expr {$yx + 6000}] [expr {$yy + 300}]] [list [expr {$yx + 6000}] $yy]]
    }
    lappend branches [list $load/A $points 0]
  }
  route $net $driver/Y $branches
}
foreach index {0 1 2 3} {
  lassign [centre u_f$index/Y] yx yy
  lassign [centre u_p$index/clk] px py
  route n_f$index u_f$index/Y [list [list u_p$index/clk [list [list $yx $yy] [list [expr {$px - 5000}] $yy] \
    [list [expr {$px - 5000}] $py] [list $px $py]] 0]]
}
close $expected

write_db $out/final/top.odb
set stream [open $out/trunk_case.func.sdc w]
puts $stream "create_clock -name clk -period 500 \[get_ports clk\]"
close $stream
puts "trunk case $variant written to $out"
