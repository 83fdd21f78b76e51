# Routed lengths of trunk branches

namespace eval routes {}

# Graph of a net's routed wire: nodes "x,y,layer", edges with their length
# in dbu. The router writes many short paths that meet in the middle of each
# other, so every segment is split at every node that lies on it; vias join
# two layers at one point.
proc routes::wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set vias {}
  set points [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set last ""
        if {$opcode != 0} {
          set junction [$decoder getJunctionValue]
          if {[dict exists $points $junction]} {
            lassign [dict get $points $junction] x y junction_layer
            set last [list $x $y]
            if {$junction_layer ne $layer} {
              lappend vias [list $x $y $junction_layer $layer]
            }
          }
        }
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$last ne ""} {
          lappend segments [list $layer {*}$last $x $y]
        } else {
          lappend segments [list $layer $x $y $x $y]
        }
        dict set points [$decoder getJunctionId] [list $x $y $layer]
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set top [[$via getTopLayer] getName]
        set bottom [[$via getBottomLayer] getName]
        set next_layer [expr {$layer eq $top ? $bottom : $top}]
        if {$last ne ""} {
          lassign $last x y
          lappend vias [list $x $y $layer $next_layer]
          dict set points [$decoder getJunctionId] [list $x $y $next_layer]
        }
        set layer $next_layer
      }
      default {}
    }
  }

  # nodes of each layer
  set nodes [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict set nodes $layer "$x0,$y0" 1
    dict set nodes $layer "$x1,$y1" 1
  }
  foreach via $vias {
    lassign $via x y from to
    dict set nodes $from "$x,$y" 1
    dict set nodes $to "$x,$y" 1
  }

  # split the segments at the nodes on them
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set on {}
    foreach key [dict keys [dict get $nodes $layer]] {
      lassign [split $key ,] x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x0 == $x1 ? $x == $x0 : 1) && ($y0 == $y1 ? $y == $y0 : 1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $on] {
      lassign $entry offset x y
      set node "$x,$y,$layer"
      if {![dict exists $edges $node]} {
        dict set edges $node {}
      }
      if {$previous ne ""} {
        lassign $previous offset0 node0
        add_edge edges $node0 $node [expr {$offset - $offset0}]
      }
      set previous [list $offset $node]
    }
  }
  foreach via $vias {
    lassign $via x y from to
    add_edge edges "$x,$y,$from" "$x,$y,$to" 0
  }
  return $edges
}

proc routes::add_edge {name from to length} {
  upvar 1 $name edges
  dict lappend edges $from [list $to $length]
  dict lappend edges $to [list $from $length]
}

# Nodes of the graph inside a pin's outline on one of the pin's layers
proc routes::pin_nodes {edges pin_name} {
  set shapes {}
  if {[string first / $pin_name] >= 0} {
    lassign [sinope::split_pin $pin_name] inst_name pin
    set iterm [[$::block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
          lappend layers [$layer getName]
        }
      }
    }
    foreach layer $layers {
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    foreach bpin [[$::block findBTerm $pin_name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found {}
  foreach node [dict keys $edges] {
    lassign [split $node ,] x y layer
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $node
        break
      }
    }
  }
  return $found
}

# Shortest routed distance between two node sets, in dbu, or -1
proc routes::distance {edges sources targets} {
  set best [dict create]
  foreach node $sources {
    dict set best $node 0
  }
  set queue $sources
  while {[llength $queue] > 0} {
    set next {}
    foreach node $queue {
      set base [dict get $best $node]
      foreach edge [dict get $edges $node] {
        lassign $edge other length
        set value [expr {$base + $length}]
        if {![dict exists $best $other] || $value < [dict get $best $other]} {
          dict set best $other $value
          lappend next $other
        }
      }
    }
    set queue [lsort -unique $next]
  }
  set result -1
  foreach node $targets {
    if {[dict exists $best $node]} {
      set value [dict get $best $node]
      if {$result < 0 || $value < $result} { set result $value }
    }
  }
  return $result
}

# Routed length of every branch of a plan: net, driver pin, load pin, level
# key and length in um. A branch that the wire does not join is a fault.
proc routes::branch_lengths {plan_path plan} {
  set result {}
  set graphs [dict create]
  foreach record $plan {
    lassign $record line keyword fields
    if {$keyword ne "branch"} { continue }
    lassign $fields clock level net_name driver load planned
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      sinope::fault "$plan_path:$line: net $net_name of the plan is not in the database"
      continue
    }
    if {![dict exists $graphs $net_name]} {
      dict set graphs $net_name [wire_graph $net]
    }
    set edges [dict get $graphs $net_name]
    set driver_pin [sinope::pin_on_net $net $driver output]
    set load_pin [expr {[string first / $load] >= 0 ? $load : [sinope::pin_on_net $net $load input]}]
    if {$driver_pin eq "" || $load_pin eq ""} {
      sinope::fault "$plan_path:$line: the branch of $net_name from $driver to $load does not match the database"
      continue
    }
    if {[dict size $edges] == 0} {
      sinope::fault "net $net_name has no routed wire"
      continue
    }
    set length [distance $edges [pin_nodes $edges $driver_pin] [pin_nodes $edges $load_pin]]
    if {$length < 0} {
      sinope::fault "the routed wire of $net_name does not join $driver_pin to $load_pin"
      continue
    }
    lappend result [list $net_name $driver_pin $load_pin "$clock $level" [sinope::um $length] $planned]
  }
  return $result
}
