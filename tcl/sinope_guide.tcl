# Trunk guides after global routing

source [file join [file dirname [info script]] sinope_common.tcl]
if {![info exists ::sinope_guide_library]} {
  sinope::start guide
}

# Gcells around a pin that its via stack covers. A wider stack joined a
# partition pin to its final stage cell a few gcells away and let the router
# cut out the whole final stage detour.
set pin_reach 0

# Gcell grid of the global router

proc grid_init {} {
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    sinope::die "the database has no gcell grid; run the global router before guide"
  }
  set ::grid_x [$grid getGridX]
  set ::grid_y [$grid getGridY]
  if {[llength $::grid_x] < 2 || [llength $::grid_y] < 2} {
    sinope::die "the gcell grid is empty"
  }
  set ::pitch_x [expr {[lindex $::grid_x 1] - [lindex $::grid_x 0]}]
  set ::pitch_y [expr {[lindex $::grid_y 1] - [lindex $::grid_y 0]}]
  set die [$::block getDieArea]
  set ::die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

proc column_of {x} {
  set column [expr {int(floor(($x - [lindex $::grid_x 0]) / double($::pitch_x)))}]
  return [expr {max(0, min($column, [llength $::grid_x] - 1))}]
}

proc row_of {y} {
  set row [expr {int(floor(($y - [lindex $::grid_y 0]) / double($::pitch_y)))}]
  return [expr {max(0, min($row, [llength $::grid_y] - 1))}]
}

# Box in dbu of the gcells from c0 r0 to c1 r1
proc gcell_box {c0 r0 c1 r1} {
  set x0 [lindex $::grid_x [expr {min($c0, $c1)}]]
  set y0 [lindex $::grid_y [expr {min($r0, $r1)}]]
  set next_x [expr {max($c0, $c1) + 1}]
  set next_y [expr {max($r0, $r1) + 1}]
  set x1 [expr {$next_x < [llength $::grid_x] ? [lindex $::grid_x $next_x] : [lindex $::die_box 2]}]
  set y1 [expr {$next_y < [llength $::grid_y] ? [lindex $::grid_y $next_y] : [lindex $::die_box 3]}]
  return [list $x0 $y0 $x1 $y1]
}

# Gcells of a straight segment given in um, in order from its start
proc segment_gcells {x0 y0 x1 y1} {
  set c0 [column_of [sinope::to_dbu $x0]]
  set r0 [row_of [sinope::to_dbu $y0]]
  set c1 [column_of [sinope::to_dbu $x1]]
  set r1 [row_of [sinope::to_dbu $y1]]
  set cells {}
  if {$r0 == $r1} {
    set step [expr {$c1 >= $c0 ? 1 : -1}]
    for {set c $c0} {$c != $c1 + $step} {incr c $step} { lappend cells [list $c $r0] }
  } else {
    set step [expr {$r1 >= $r0 ? 1 : -1}]
    for {set r $r0} {$r != $r1 + $step} {incr r $step} { lappend cells [list $c0 $r] }
  }
  return $cells
}

proc make_guide {net layer box} {
  lassign $box x0 y0 x1 y1
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# Pin shapes of a net: name, lowest routing layer, centre in dbu
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set lowest ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
        if {$lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel]} {
          set lowest $layer
        }
      }
    }
    set box [$iterm getBBox]
    lappend pins [list [sinope::pin_name $iterm] $lowest \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set lowest ""
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && ($lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel])} {
          set lowest $layer
        }
      }
    }
    lappend pins [list [$bterm getName] $lowest \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $pins
}

proc gcell_key {cell} {
  return "[lindex $cell 0],[lindex $cell 1]"
}

proc neighbours {cell} {
  lassign $cell c r
  return [list "[expr {$c + 1}],$r" "[expr {$c - 1}],$r" "$c,[expr {$r + 1}]" "$c,[expr {$r - 1}]"]
}

# Gcell path of a branch from its driver gcell to its load gcell, following
# the links between consecutive gcells of the net's segments
proc branch_path {links from to} {
  set previous [dict create $from ""]
  set queue [list $from]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq $to} { break }
    if {![dict exists $links $current]} { continue }
    foreach next [dict get $links $current] {
      if {![dict exists $previous $next]} {
        dict set previous $next $current
        lappend queue $next
      }
    }
  }
  if {![dict exists $previous $to]} {
    return {}
  }
  set path [list $to]
  set current $to
  while {[dict get $previous $current] ne ""} {
    set current [dict get $previous $current]
    set path [linsert $path 0 $current]
  }
  return $path
}

# Fewest gcell steps from one gcell to another inside a set of gcells
proc guide_distance {cells from to} {
  set distance [dict create $from 0]
  set queue [list $from]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq $to} {
      return [dict get $distance $to]
    }
    foreach next [neighbours [split $current ,]] {
      if {[dict exists $cells $next] && ![dict exists $distance $next]} {
        dict set distance $next [expr {[dict get $distance $current] + 1}]
        lappend queue $next
      }
    }
  }
  return -1
}

proc nearest_planned {planned key} {
  if {[dict exists $planned $key]} {
    return $key
  }
  lassign [split $key ,] column row
  set best ""
  set best_distance ""
  foreach candidate [dict keys $planned] {
    lassign [split $candidate ,] c r
    set distance [expr {abs($c - $column) + abs($r - $row)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc pin_gcell {pins name} {
  foreach pin $pins {
    if {[lindex $pin 0] eq $name} {
      return "[column_of [lindex $pin 2]],[row_of [lindex $pin 3]]"
    }
  }
  return ""
}

# Replaces the guides of the plan's nets (or of the nets in only, when
# given) with the planned ones inside the journal and checks them; on a
# fault the guides are restored and the process stops.
proc write_guides {plan_path plan changes_path changes problem_path {only {}}} {
  grid_init

  # the plan's gcells must be the global router's
  foreach record [sinope::read_problem $problem_path] {
    lassign $record line keyword fields
    if {$keyword eq "gcell"} {
      set planned_pitch [sinope::to_dbu [lindex $fields 0]]
    }
  }
  sinope::stop_on_faults
  if {![info exists planned_pitch]} {
    sinope::die "$problem_path: no gcell record"
  }
  if {abs($planned_pitch - $::pitch_x) > 1 || abs($planned_pitch - $::pitch_y) > 1} {
    sinope::die "the plan's gcell of [sinope::um $planned_pitch] um is not the global router's [sinope::um $::pitch_x] um; set sinope(gcell) to [sinope::um $::pitch_x] and plan again"
  }

  # trunk nets, their branches and segments
  set nets {}
  set segments {}
  set root_nets {}
  set nodes {}
  set final_levels {}
  set final_nets {}
  foreach record $plan {
    lassign $record line keyword fields
    if {$keyword eq "level" && [lindex $fields 2] eq "final"} {
      dict set final_levels "[lindex $fields 0] [lindex $fields 1]" 1
    }
  }
  foreach record $plan {
    lassign $record line keyword fields
    switch $keyword {
      node {
        dict set nodes [lindex $fields 1] [lindex $fields 3]
      }
      branch {
        lassign $fields clock level net driver load
        if {$driver eq "-"} {
          dict set root_nets $net 1
        }
        if {[dict exists $final_levels "$clock $level"]} {
          dict set final_nets $net 1
        }
        if {[llength $only] > 0 && $net ni $only} { continue }
        dict lappend nets $net [list $driver $load $line]
      }
      segment {
        lassign $fields net layer x0 y0 x1 y1
        if {[llength $only] > 0 && $net ni $only} { continue }
        dict lappend segments $net [list $layer $x0 $y0 $x1 $y1 $line]
      }
    }
  }
  dict for {net branches} $nets {
    if {[$::block findNet $net] eq "NULL"} {
      sinope::fault "$plan_path: net $net of the plan is not in the database; replay the change list first"
    }
    if {![dict exists $segments $net]} {
      sinope::fault "$plan_path: net $net has no segment"
    }
  }
  dict for {net list} $segments {
    if {![dict exists $nets $net]} {
      sinope::fault "$plan_path:[lindex [lindex $list 0] 5]: segment of net $net, which has no branch"
    }
    foreach segment $list {
      lassign $segment layer x0 y0 x1 y1 line
      set tech_layer [$::tech findLayer $layer]
      if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        sinope::fault "$plan_path:$line: segment on $layer, which is no routing layer"
      } elseif {$x0 != $x1 && $y0 != $y1} {
        sinope::fault "$plan_path:$line: segment of $net is not straight"
      }
    }
  }
  sinope::stop_on_faults

  # A joined list of a plan and trim's delta guides nets that the delta
  # later removes; their guides end with the net
  set removed_at [dict create]
  set position 0
  foreach record $changes {
    lassign $record line keyword fields
    if {$keyword eq "remove_net"} {
      dict set removed_at [lindex $fields 0] $position
    }
    incr position
  }

  # check the guide records
  set guide_records {}
  set position -1
  foreach record $changes {
    incr position
    lassign $record line keyword fields
    if {$keyword ni {add_guide remove_guides}} { continue }
    set net [lindex $fields 0]
    if {[llength $only] > 0 && $net ni $only} { continue }
    if {[dict exists $removed_at $net] && $position < [dict get $removed_at $net]} { continue }
    if {[$::block findNet $net] eq "NULL"} {
      sinope::fault "$changes_path:$line: $keyword [join $fields]: net $net does not exist"
    } elseif {![sinope::is_own $net] && ![dict exists $root_nets $net]} {
      sinope::fault "$changes_path:$line: $keyword [join $fields]: net $net is neither the tool's own nor a root net"
    } elseif {$keyword eq "add_guide"} {
      lassign $fields net layer x0 y0 x1 y1
      set tech_layer [$::tech findLayer $layer]
      lassign $::die_box d0 e0 d1 e1
      if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        sinope::fault "$changes_path:$line: add_guide [join $fields]: $layer is no routing layer"
      } elseif {$x1 <= $x0 || $y1 <= $y0 || [sinope::to_dbu $x0] < $d0 || [sinope::to_dbu $y0] < $e0
                || [sinope::to_dbu $x1] > $d1 || [sinope::to_dbu $y1] > $e1} {
        sinope::fault "$changes_path:$line: add_guide [join $fields]: the box is empty or leaves the die"
      }
    }
    lappend guide_records $record
  }
  sinope::stop_on_faults

  # planned gcells of every net
  set trunk_layers [lmap name $::config(layers) {$::tech findLayer $name}]
  set top_level [tcl::mathfunc::max {*}[lmap layer $trunk_layers {$layer getRoutingLevel}]]
  dict for {net list} $segments {
    set planned($net) [dict create]
    set links [dict create]
    foreach segment $list {
      lassign $segment layer x0 y0 x1 y1
      set cells [segment_gcells $x0 $y0 $x1 $y1]
      set previous ""
      foreach cell $cells {
        set key [gcell_key $cell]
        dict set planned($net) $key 1
        if {$previous ne ""} {
          dict lappend links $previous $key
          dict lappend links $key $previous
        }
        set previous $key
      }
    }
    set links_of($net) $links
  }

  # replace the guides inside the journal
  odb::dbDatabase_beginEco $::block
  set written 0
  if {[catch {
    dict for {net branches} $nets {
      [$::block findNet $net] clearGuides
    }
    foreach record $guide_records {
      lassign $record line keyword fields
      set db_net [$::block findNet [lindex $fields 0]]
      if {$keyword eq "remove_guides"} {
        $db_net clearGuides
      } else {
        lassign $fields net layer x0 y0 x1 y1
        make_guide $db_net [$::tech findLayer $layer] \
          [list [sinope::to_dbu $x0] [sinope::to_dbu $y0] [sinope::to_dbu $x1] [sinope::to_dbu $y1]]
        incr written
      }
    }

    dict for {net list} $segments {
      set db_net [$::block findNet $net]

      # segments as runs of gcells on their layers
      foreach segment $list {
        lassign $segment layer x0 y0 x1 y1
        set cells [segment_gcells $x0 $y0 $x1 $y1]
        lassign [lindex $cells 0] c0 r0
        lassign [lindex $cells end] c1 r1
        make_guide $db_net [$::tech findLayer $layer] [gcell_box $c0 $r0 $c1 $r1]
        incr written
      }

      # via stacks from each pin up to the trunk layers, over the pin's
      # gcell and the nearest planned gcell
      foreach pin [net_pins $db_net] {
        lassign $pin name layer x y shape
        if {$layer eq ""} {
          error "pin $name of net $net has no shape on a routing layer"
        }
        set column [column_of $x]
        set row [row_of $y]
        set best ""
        set best_distance ""
        foreach key [dict keys $planned($net)] {
          lassign [split $key ,] c r
          set distance [expr {abs($c - $column) + abs($r - $row)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $c $r]
            set best_distance $distance
          }
        }
        lassign $best c r
        set last_column [expr {[llength $::grid_x] - 1}]
        set last_row [expr {[llength $::grid_y] - 1}]
        set c0 [expr {max(0, min($column - $::pin_reach, $c))}]
        set r0 [expr {max(0, min($row - $::pin_reach, $r))}]
        set c1 [expr {min($last_column, max($column + $::pin_reach, $c))}]
        set r1 [expr {min($last_row, max($row + $::pin_reach, $r))}]
        set box [gcell_box $c0 $r0 $c1 $r1]
        for {set level [$layer getRoutingLevel]} {$level <= $top_level} {incr level} {
          make_guide $db_net [$::tech findRoutingLayer $level] $box
          incr written
        }
        lassign $shape a0 b0 a1 b1
        set pin_cells($net,$name) [list [column_of $a0] [row_of $b0] [column_of [expr {$a1 - 1}]] [row_of [expr {$b1 - 1}]] \
                                        $c0 $r0 $c1 $r1]
      }
    }
  } message]} {
    odb::dbDatabase_undoEco $::block
    sinope::die "writing the guides failed, the database is restored: [lindex [split $message \n] 0]"
  }
  sinope::say "wrote $written guide boxes on [dict size $segments] trunk nets"

  # check the guides against the plan
  set checked 0
  dict for {net list} $segments {
    set db_net [$::block findNet $net]
    set boxes {}
    foreach guide [$db_net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set allowed $planned($net)
    foreach key [array names pin_cells $net,*] {
      foreach {c0 r0 c1 r1} $pin_cells($key) {
        for {set c [expr {min($c0, $c1)}]} {$c <= max($c0, $c1)} {incr c} {
          for {set r [expr {min($r0, $r1)}]} {$r <= max($r0, $r1)} {incr r} {
            dict set allowed "$c,$r" 1
          }
        }
      }
    }

    # every planned segment covered on its layer
    foreach segment $list {
      lassign $segment layer x0 y0 x1 y1 line
      foreach cell [segment_gcells $x0 $y0 $x1 $y1] {
        lassign [gcell_box {*}$cell {*}$cell] a0 b0 a1 b1
        set covered 0
        foreach box $boxes {
          lassign $box box_layer g0 h0 g1 h1
          if {$box_layer eq $layer && $g0 <= $a0 && $h0 <= $b0 && $g1 >= $a1 && $h1 >= $b1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          sinope::fault "$plan_path:$line: gcell [gcell_key $cell] of the segment of $net on $layer has no guide"
          break
        }
      }
    }

    # no box outside the planned gcells
    foreach box $boxes {
      lassign $box layer g0 h0 g1 h1
      set outside ""
      for {set c [column_of $g0]} {$c <= [column_of [expr {$g1 - 1}]] && $outside eq ""} {incr c} {
        for {set r [row_of $h0]} {$r <= [row_of [expr {$h1 - 1}]]} {incr r} {
          if {![dict exists $allowed "$c,$r"]} {
            set outside "$c,$r"
            break
          }
        }
      }
      if {$outside ne ""} {
        sinope::fault "guide of $net on $layer ([sinope::um $g0] [sinope::um $h0] [sinope::um $g1] [sinope::um $h1]) covers gcell $outside outside the plan"
      }
    }

    # branches apart by a gcell once they separate, and no leg of a branch
    # beside another leg of its own
    set pins [net_pins $db_net]
    set paths {}
    foreach branch [dict get $nets $net] {
      lassign $branch driver load line
      set driver_pin [sinope::pin_on_net $db_net $driver output]
      set load_pin [expr {[string first / $load] >= 0 ? $load : [sinope::pin_on_net $db_net $load input]}]
      if {$driver_pin eq "" || $load_pin eq ""} {
        sinope::fault "$plan_path:$line: the branch of $net from $driver to $load does not match the database"
        continue
      }
      set from [nearest_planned $planned($net) [pin_gcell $pins $driver_pin]]
      set to [nearest_planned $planned($net) [pin_gcell $pins $load_pin]]
      set path [branch_path $links_of($net) $from $to]
      if {$path eq ""} {
        sinope::fault "$plan_path:$line: the segments of $net do not join $driver_pin to $load_pin"
        continue
      }
      lappend paths [list $load_pin $path]

      # The router follows the union of the net's guides, so a way through
      # them that is much shorter than the planned path would undo its detours.
      set planned_steps [expr {[llength $path] - 1}]
      set union_steps [guide_distance $allowed $from $to]
      # A final-stage wire is the only branch of its level and trim times it
      # as routed, so a shortcut there costs balance before trim, not the
      # structure; it is reported and left to trim
      if {$planned_steps - $union_steps > 2 * $::pin_reach + 0.05 * $planned_steps} {
        set text "the guides of $net give a way of $union_steps gcells from $driver_pin to $load_pin, against $planned_steps planned"
        if {[dict exists $final_nets $net]} {
          sinope::say "warning: $plan_path:$line: $text; left to trim"
        } else {
          sinope::fault "$plan_path:$line: $text"
        }
      }
    }
    foreach entry $paths {
      lassign $entry load path
      set index [dict create]
      set position 0
      foreach key $path {
        if {[dict exists $index $key]} {
          sinope::fault "branch of $net to $load passes gcell $key twice"
        }
        dict set index $key $position
        incr position
      }
      set position 0
      foreach key $path {
        foreach next [neighbours [split $key ,]] {
          if {[dict exists $index $next] && abs([dict get $index $next] - $position) >= 2} {
            set text "branch of $net to $load has legs side by side at gcells $key and $next"
            if {[dict exists $final_nets $net]} {
              sinope::say "warning: $text; left to trim"
            } else {
              sinope::fault $text
            }
            break
          }
        }
        incr position
      }
    }
    for {set i 0} {$i < [llength $paths]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $paths]} {incr j} {
        lassign [lindex $paths $i] load_a path_a
        lassign [lindex $paths $j] load_b path_b
        set shared 0
        while {$shared < [llength $path_a] && $shared < [llength $path_b]
               && [lindex $path_a $shared] eq [lindex $path_b $shared]} {
          incr shared
        }
        set after_b [dict create]
        foreach key [lrange $path_b $shared end] { dict set after_b $key 1 }
        foreach key [lrange $path_a $shared end] {
          set touch ""
          if {[dict exists $after_b $key]} {
            set touch $key
          }
          foreach next [neighbours [split $key ,]] {
            if {[dict exists $after_b $next]} { set touch $next }
          }
          if {$touch ne ""} {
            sinope::fault "branches of $net to $load_a and $load_b touch at gcells $key and $touch after they separate"
            break
          }
        }
      }
    }
    incr checked
  }
  if {[sinope::faults_so_far] > 0} {
    odb::dbDatabase_undoEco $::block
    sinope::say "the guide check failed; the database is unchanged"
    sinope::stop_on_faults
  }
  odb::dbDatabase_endEco $::block
  sinope::say "guide check passed on $checked nets"
}

if {[info exists ::sinope_guide_library]} {
  return
}

sinope::run {
  sinope::load_config [sinope::option config] {db layers prefix work}
  set plan_path [sinope::option plan]
  set changes_path [sinope::option changes]
  set out [sinope::option out]

  set plan [sinope::read_plan $plan_path]
  lassign [sinope::read_changes $changes_path] design changes
  sinope::stop_on_faults
  sinope::read_design [sinope::option db]
  if {$design ne [$::block getName]} {
    sinope::die "$changes_path: the change list is for design $design, the database holds [$::block getName]"
  }
  write_guides $plan_path $plan $changes_path $changes [sinope::option problem]

  sinope::write_db_atomic $out
  sinope::say "wrote $out"
}
