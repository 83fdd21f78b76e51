# Port placement on a grid
# Each group of a lane's ports goes on the die edge nearest the partition pins
# that it connects to, along that partition's own extent. The clock, reset and
# mode ports go on the left edge, in the channel that most clock ports face.
set block [ord::get_db_block]
set die [$block getDieArea]
set channel $::env(TOP_CHANNEL)

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Constrain the lane ports
set lane_ports {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp {^u_(fft|fec)(\d+)$} [$inst getName] -> kind lane] } {
    continue
  }
  set box [$inst getBBox]
  foreach group {in out lnk} {
    set names [port_names "$kind${lane}_${group}_*"]
    if { $names eq "" } {
      continue
    }

    # Find the centre of the partition pins behind the group
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if { [string match "${group}_*" [[$iterm getMTerm] getName]] } {
        set pin [$iterm getBBox]
        set sum_x [expr { $sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 }]
        set sum_y [expr { $sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 }]
        incr count
      }
    }
    if { $count == 0 } {
      error "[$inst getName] has no ${group}_* pins for ports $kind${lane}_${group}_*"
    }
    set x [expr { $sum_x / $count }]
    set y [expr { $sum_y / $count }]

    # Take the nearest die edge
    set distances [list [list left [expr { $x - [$die xMin] }]] [list right [expr { [$die xMax] - $x }]] \
      [list bottom [expr { $y - [$die yMin] }]] [list top [expr { [$die yMax] - $y }]]]
    set edge [lindex [lsort -real -index 1 $distances] 0 0]
    if { $edge in {left right} } {
      set span [format %.3f-%.3f [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    } else {
      set span [format %.3f-%.3f [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
    set_io_pin_constraint -pin_names $names -region $edge:$span
    puts "Ports $kind${lane}_${group}_* ([llength $names]) on the $edge edge at $span"
    lappend lane_ports {*}$names
  }
}

# Find the channel that most clock ports face
# A clock port on a partition's top or bottom edge faces the horizontal
# channel above or below it, whose centre lies half a channel away.
set votes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 }]
  if { [$box yMax] - $y < $y - [$box yMin] } {
    set centre [expr { [ord::dbu_to_microns [$box yMax]] + $channel / 2.0 }]
  } else {
    set centre [expr { [ord::dbu_to_microns [$box yMin]] - $channel / 2.0 }]
  }
  dict incr votes [format %.3f $centre]
}
if { [dict size $votes] == 0 } {
  error "no partition has a clk pin"
}
set middle [lindex [lsort -real -decreasing -stride 2 -index 1 $votes] 0]

# Constrain the clock and control ports
set controls {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $lane_ports } {
    lappend controls [$bterm getName]
  }
}
set span [format %.3f-%.3f [expr { $middle - 8 }] [expr { $middle + 8 }]]
set_io_pin_constraint -pin_names $controls -region left:$span
puts "Ports $controls on the left edge at $span"
