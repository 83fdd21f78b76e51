# Clock-generation group
# The root mux, the divider register and the divider's buffer sit side by
# side in one row at the clock ports, so the nets between them are a few um
# long. Both trunk roots then start at one place, and the divided clock's
# root lags the mux output by the register and the buffer alone. The cells
# stay FIRM from here on: the tree builder clones a clock driver whose loads
# lie far apart, which it cannot do to the dont-touch cells (ODB-0370,
# ODB-0373), and it leaves a fixed driver alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group {u_clkmux_sel u_clkmux_func u_clkmux_test u_clkmux u_clkdiv_reg u_clkdiv_buf}

# Find the clock ports' mean position
set sum_x 0
set sum_y 0
set count 0
foreach name {clk_func clk_test} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "clock group: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
}
if { $count == 0 } {
  error "clock group: the clock ports are not placed"
}
set port_x [expr { $sum_x / $count }]
set port_y [expr { $sum_y / $count }]

# Total width of the group
set width 0
foreach name $group {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "clock group: no instance $name"
  }
  incr width [[$inst getMaster] getWidth]
}

# Collect the fixed cells of each row, which the group must clear
proc fixed_spans {block row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
      continue
    }
    set ibox [$inst getBBox]
    if { [$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin] } {
      continue
    }
    lappend spans [list [$ibox xMin] [$ibox xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

# Pick the free span nearest the ports
# Rows are tried by their distance from the ports. In each row the group
# takes the first run of sites clear of fixed cells and partitions, walking
# in from the row end nearest the ports.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend rows [list $row [expr { abs($centre - $port_y) }]]
}
set start ""
foreach entry [lsort -integer -index 1 $rows] {
  set row [lindex $entry 0]
  set box [$row getBBox]
  set site [$row getSpacing]
  set margin [expr { 2 * $site }]
  set spans [fixed_spans $block $row]
  if { abs($port_x - [$box xMin]) <= abs($port_x - [$box xMax]) } {
    set x [expr { [$box xMin] + $margin }]
    foreach span $spans {
      lassign $span low high
      if { $high + $margin > $x && $low < $x + $width + $margin } {
        set x [expr { $high + $margin }]
      }
    }
  } else {
    set x [expr { [$box xMax] - $margin - $width }]
    foreach span [lreverse $spans] {
      lassign $span low high
      if { $low - $margin < $x + $width && $high > $x - $margin } {
        set x [expr { $low - $margin - $width }]
      }
    }
  }
  set x [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
  if { $x >= [$box xMin] && $x + $width <= [$box xMax] } {
    set start [list $row $x]
    break
  }
}
if { $start eq "" } {
  error "clock group: no free row span of [expr { $width / double($dbu) }] um near the clock ports"
}

# Place the group and hold it
lassign $start row x
set box [$row getBBox]
foreach name $group {
  set inst [$block findInst $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  set x [expr { $x + [[$inst getMaster] getWidth] }]
}
puts [format "Clock group placed in row %s from x %.3f to %.3f um at y %.3f um" [$row getName] \
  [expr { ($x - $width) / double($dbu) }] [expr { $x / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
