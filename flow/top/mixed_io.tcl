# Port placement beside the partitions and obstacles
# Each group of a lane's ports goes on the die edge nearest the partition pins
# that it connects to, along that partition's own extent less any obstacle
# that reaches that edge. The clock, mode and reset ports go where
# TOP_CONTROL_PORTS says, as edge:from-to in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Collect the obstacles' spans along each edge they touch
set edge_spans {left {} right {} bottom {} top {}}
foreach obstacle $::env(TOP_OBSTACLES) {
  lassign $obstacle kind x1 y1 x2 y2
  set die_right [expr { [$die xMax] / double($dbu) }]
  set die_top [expr { [$die yMax] / double($dbu) }]
  if { $x1 <= 1.0 } { dict lappend edge_spans left [list $y1 $y2] }
  if { $x2 >= $die_right - 1.0 } { dict lappend edge_spans right [list $y1 $y2] }
  if { $y1 <= 1.0 } { dict lappend edge_spans bottom [list $x1 $x2] }
  if { $y2 >= $die_top - 1.0 } { dict lappend edge_spans top [list $x1 $x2] }
}

# Take the longest part of a span that no obstacle covers
# A 1 um gap keeps the ports off the blockage's edge.
proc free_span {low high blocked} {
  set pieces [list [list $low $high]]
  foreach span $blocked {
    lassign $span from to
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if { $to + 1.0 <= $a || $from - 1.0 >= $b } {
        lappend next $piece
        continue
      }
      if { $from - 1.0 > $a } { lappend next [list $a [expr { $from - 1.0 }]] }
      if { $to + 1.0 < $b } { lappend next [list [expr { $to + 1.0 }] $b] }
    }
    set pieces $next
  }
  if { $pieces eq "" } {
    return ""
  }
  return [lindex [lsort -real -decreasing -command {apply {{p q} {
    expr { ([lindex $p 1] - [lindex $p 0]) < ([lindex $q 1] - [lindex $q 0]) ? -1 : 1 }
  }}} $pieces] 0]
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
      set span [free_span [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] [dict get $edge_spans $edge]]
    } else {
      set span [free_span [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [dict get $edge_spans $edge]]
    }
    if { $span eq "" } {
      error "obstacles cover the $edge edge beside [$inst getName]"
    }
    set span [format %.3f-%.3f {*}$span]
    set_io_pin_constraint -pin_names $names -region $edge:$span
    puts "Ports $kind${lane}_${group}_* ([llength $names]) on the $edge edge at $span"
    lappend lane_ports {*}$names
  }
}

# Constrain the clock and control ports
set controls {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $lane_ports } {
    lappend controls [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $controls -region $::env(TOP_CONTROL_PORTS)
puts "Ports $controls at $::env(TOP_CONTROL_PORTS)"
