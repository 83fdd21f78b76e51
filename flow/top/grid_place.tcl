# Partition placement on a grid
# TOP_GRID lists the rows from the bottom, each from the left, with a channel
# around every partition. Each row is flipped so that its clock ports face the
# horizontal channel that TOP_GRID_CLOCK_CHANNELS names for it, counted from 0
# at the bottom edge of the core.
set block [ord::get_db_block]
set channel $::env(TOP_CHANNEL)
set grid $::env(TOP_GRID)
set clock_channels $::env(TOP_GRID_CLOCK_CHANNELS)
set dbu [$block getDbUnitsPerMicron]

# Find the side of a master's clock pin
proc clock_side {master} {
  set mterm [$master findMTerm clk]
  if { $mterm == "NULL" } {
    error "partition [$master getName] has no clk pin"
  }
  set box [$mterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$master getWidth] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$master getHeight] }]
  set distances [list [list N [expr { 1.0 - $y }]] [list S $y] [list E [expr { 1.0 - $x }]] [list W $x]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Check that the grid names every partition once
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getName]
  }
}
if { [lsort [concat {*}$grid]] ne [lsort $partitions] } {
  error "TOP_GRID names [lsort [concat {*}$grid]], the design has [lsort $partitions]"
}
if { [llength $clock_channels] != [llength $grid] } {
  error "TOP_GRID has [llength $grid] rows, TOP_GRID_CLOCK_CHANNELS [llength $clock_channels]"
}

# Measure the columns and rows
set column_widths {}
set row_heights {}
foreach names $grid {
  set row_height 0.0
  for {set column 0} {$column < [llength $names]} {incr column} {
    set master [[$block findInst [lindex $names $column]] getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    if { $column >= [llength $column_widths] } {
      lappend column_widths $width
    } elseif { $width > [lindex $column_widths $column] } {
      lset column_widths $column $width
    }
    set row_height [expr { max($row_height, $height) }]
  }
  lappend row_heights $row_height
}

# Place each row
# A partition is centred in its column and aligned to the row edge that its
# clock port faces, so the clock ports of a row lie on one line.
set core [$block getCoreArea]
set y [expr { [$core yMin] / double($dbu) + $channel }]
for {set row 0} {$row < [llength $grid]} {incr row} {
  set row_height [lindex $row_heights $row]
  set facing [lindex $clock_channels $row]
  if { $facing == $row + 1 } {
    set up 1
  } elseif { $facing == $row } {
    set up 0
  } else {
    error "row $row lies between channels $row and [expr { $row + 1 }] and cannot face channel $facing"
  }
  set x [expr { [$core xMin] / double($dbu) + $channel }]
  set names [lindex $grid $row]
  for {set column 0} {$column < [llength $names]} {incr column} {
    set name [lindex $names $column]
    set master [[$block findInst $name] getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    switch [clock_side $master]$up {
      S1 - N0 { set orient MX }
      S0 - N1 { set orient R0 }
      default {
        error "clock port of [$master getName] lies on its [clock_side $master] edge, the grid faces only north or south"
      }
    }
    set xpos [expr { $x + ([lindex $column_widths $column] - $width) / 2.0 }]
    set ypos [expr { $up ? $y + $row_height - $height : $y }]
    place_macro -macro_name $name -location [list $xpos $ypos] -orientation $orient
    puts [format "Placed %s (%s) at %.3f %.3f, clock port facing channel %d" $name $orient $xpos $ypos $facing]
    set x [expr { $x + [lindex $column_widths $column] + $channel }]
  }
  set y [expr { $y + $row_height + $channel }]
}
