# Trunk report

source [file join [file dirname [info script]] sinope_common.tcl]
source [file join [file dirname [info script]] sinope_routes.tcl]
sinope::start report

proc read_views {} {
  set problem {}
  foreach record [sinope::read_problem [sinope::option problem]] {
    lassign $record line keyword fields
    dict lappend problem $keyword $fields
  }
  set plan {}
  set plan_records [sinope::read_plan [sinope::option plan]]
  foreach record $plan_records {
    lassign $record line keyword fields
    dict lappend plan $keyword $fields
  }
  sinope::stop_on_faults
  foreach key {sink sink_arc} {
    if {![dict exists $problem $key]} {
      sinope::die "[sinope::option problem] has no $key record"
    }
  }
  # A plan that builds no trunk still lists why each path is unbalanced
  set keys {target level node}
  if {![dict exists $plan node] && [dict exists $plan unbalanced]} {
    set keys {target}
  }
  foreach key $keys {
    if {![dict exists $plan $key]} {
      sinope::die "[sinope::option plan] has no $key record"
    }
  }
  return [list $problem $plan $plan_records]
}

# Port timing and skew of one mode at one corner
proc time_ports {mode corner spef out} {
  lassign [read_views] problem plan
  sinope::read_design [sinope::option db]
  sinope::read_corner $corner
  read_sdc $::config(sdc,$mode)
  set_propagated_clock [all_clocks]
  sinope::say "reading $spef"
  read_spef $spef
  foreach {instance path} [sinope::config_list partition_spef] {
    read_spef -path $instance $path
  }
  sta::find_timing

  set target ""
  foreach fields [dict get $plan target] {
    lassign $fields target_mode target_corner latency
    if {$target_mode eq $mode && $target_corner eq $corner} { set target $latency }
  }
  if {$target eq ""} {
    sinope::die "the plan has no target for mode $mode at corner $corner"
  }
  set predicted [dict create]
  if {[dict exists $plan predict]} {
    foreach fields [dict get $plan predict] {
      lassign $fields instance pin predict_mode predict_corner arrival
      if {$predict_mode eq $mode && $predict_corner eq $corner} {
        dict set predicted $instance/$pin $arrival
      }
    }
  }
  set arcs [dict create]
  foreach fields [dict get $problem sink_arc] {
    lassign $fields instance pin arc_corner minimum maximum
    if {$arc_corner eq $corner} {
      dict set arcs $instance/$pin [list $minimum $maximum]
    }
  }
  set internal [dict create]
  if {[dict exists $problem sink_skew]} {
    foreach fields [dict get $problem sink_skew] {
      lassign $fields instance pin skew_corner skew
      if {$skew_corner eq $corner} {
        dict set internal $instance/$pin $skew
      }
    }
  }

  set text ""
  set latencies [dict create]
  set bar 0
  foreach fields [dict get $problem sink] {
    lassign $fields clock instance pin
    set name $instance/$pin
    set pin_object [get_pins -quiet $name]
    if {$pin_object eq ""} {
      sinope::fault "timer does not know the partition clock port $name"
      continue
    }
    set early [get_property $pin_object arrival_min_rise]
    set late [get_property $pin_object arrival_max_rise]
    if {![sinope::is_number $early] || ![sinope::is_number $late]} {
      sinope::fault "no clock arrival at $name in mode $mode at corner $corner"
      continue
    }
    set measured [expr {($early + $late) / 2.0}]
    lassign [dict get $arcs $name] minimum maximum
    set insertion [expr {($minimum + $maximum) / 2.0}]
    if {[dict exists $internal $name]} {
      set insertion [expr {$maximum - [dict get $internal $name] / 2.0}]
    }
    if {[dict exists $internal $name]} {
      set bar [expr {max($bar, [dict get $internal $name])}]
    } else {
      set bar [expr {max($bar, $maximum - $minimum)}]
    }
    set latency [expr {$measured + $insertion}]
    set prediction -
    if {[dict exists $predicted $name]} {
      set prediction [format %.3f [dict get $predicted $name]]
    }
    append text "port $mode $corner $instance $pin $prediction [format %.3f $measured] [format %.3f $insertion]\
      [format %.3f $latency] [format %.3f [expr {$latency - $target}]]\n"
    dict lappend latencies $clock $latency
    dict lappend latencies all $latency
  }
  sinope::stop_on_faults
  set clocks [lsearch -all -inline -not -exact [dict keys $latencies] all]
  foreach clock [concat [lsort $clocks] all] {
    set values [dict get $latencies $clock]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    append text "skew $mode $corner $clock [format %.3f $skew] [format %.3f $bar] [expr {$skew <= $bar ? "met" : "missed"}]\n"
  }
  foreach clock [lsort $clocks] {
    set values [dict get $latencies $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    append text "insertion $mode $corner $clock [format %.3f $mean] [format %.3f [tcl::mathfunc::min {*}$values]]\
      [format %.3f [tcl::mathfunc::max {*}$values]]\n"
  }
  append text [ceiling_line $problem $plan $mode $corner $target]
  sinope::write_file $out $text
  sinope::say "mode $mode, corner $corner: timed [llength [dict get $latencies all]] ports"
}

# The plan's ceiling of one mode and corner against the routed chip: the
# largest measured instance latency, and met when every latency stays under a
# configured ceiling or every port arrives by its own latest arrival
proc ceiling_line {problem plan mode corner target} {
  if {![dict exists $plan ceiling]} {
    return ""
  }
  set record ""
  foreach fields [dict get $plan ceiling] {
    if {[lindex $fields 0] eq $mode && [lindex $fields 1] eq $corner} { set record $fields }
  }
  if {$record eq ""} {
    return ""
  }
  lassign $record - - ceiling setter planned
  set data [sinope::data_ports]
  set largest ""
  set met 1
  foreach fields [dict get $problem sink] {
    lassign $fields clock instance pin
    set pin_object [get_pins -quiet $instance/$pin]
    if {$pin_object eq ""} { continue }
    set arrival [expr {([get_property $pin_object arrival_min_rise] + [get_property $pin_object arrival_max_rise]) / 2.0}]
    foreach arc [dict get $problem sink_arc] {
      lassign $arc arc_instance arc_pin arc_corner minimum maximum
      if {"$arc_instance/$arc_pin" eq "$instance/$pin" && $arc_corner eq $corner} {
        set insertion [expr {($minimum + $maximum) / 2.0}]
        set latest_path $maximum
      }
    }
    if {[dict exists $problem sink_skew]} {
      foreach skew [dict get $problem sink_skew] {
        lassign $skew skew_instance skew_pin skew_corner value
        if {"$skew_instance/$skew_pin" eq "$instance/$pin" && $skew_corner eq $corner} {
          set insertion [expr {$latest_path - $value / 2.0}]
        }
      }
    }
    set latency [expr {$arrival + $insertion}]
    if {$largest eq "" || $latency > $largest} { set largest $latency }
    if {$setter eq "config"} {
      if {$latency > $ceiling} { set met 0 }
    } else {
      set latest [sinope::port_ceiling $instance/$pin $data]
      if {$latest ne "" && $arrival > [lindex $latest 0]} { set met 0 }
    }
  }
  if {$largest eq ""} {
    return ""
  }
  return "ceiling $mode $corner [format %.3f $ceiling] $setter $planned [format %.3f $largest] [expr {$met ? "met" : "missed"}]\n"
}

proc write_report {out} {
  lassign [read_views] problem plan plan_records
  sinope::read_design [sinope::option db]
  set branches [routes::branch_lengths [sinope::option plan] $plan_records]
  sinope::stop_on_faults

  set text "sinope-report 2\n# Generated by sinope report\n"
  append text "# Design [$::block getName], database [sinope::option db]\n"

  # ports and skew of every mode and corner
  set missed 0
  foreach mode $::config(modes) {
    foreach corner $::config(corners) {
      set path [sinope::option times]/time.$mode.$corner
      if {![file readable $path]} {
        sinope::die "missing the timing of mode $mode at corner $corner"
      }
      set channel [open $path]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      foreach fields [dict get $plan target] {
        lassign $fields target_mode target_corner latency
        if {$target_mode eq $mode && $target_corner eq $corner} { set target $latency }
      }
      append text "#\n# Mode $mode, corner $corner: target instance latency [format %.3f $target] ps\n"
      append text "# port: mode corner instance pin predicted measured insertion latency distance (ps)\n"
      append text "# skew: mode corner clock skew bar result (ps)\n"
      append text "# insertion: mode corner clock mean lowest highest, source to registers (ps)\n"
      append text "# ceiling: mode corner ceiling setter planned largest_latency measured (ps)\n"
      foreach line $lines {
        append text "$line\n"
        if {[lindex $line 0] eq "skew" && [lindex $line end] eq "missed"} {
          incr missed
        }
      }
    }
  }

  # levels as the structure and spread bars count them
  if {[dict exists $plan level]} {
    lassign [level_records $branches] level_text counts
  } else {
    set level_text "#\n# No trunk levels: the plan builds no trunk\n"
    set counts {0 0 0 0 0 0}
  }
  append text $level_text
  lassign $counts shared wide structures missed_structures wide_final cuts

  # root chain of each clock
  append text "#\n# Root chains: clock cells cell\n"
  set chains [dict create]
  foreach fields [expr {[dict exists $plan node] ? [dict get $plan node] : {}}] {
    lassign $fields clock name level cell
    if {$level == 0} {
      dict lappend chains $clock $cell
    }
  }
  foreach clock [lsort [dict keys $chains]] {
    set cells [dict get $chains $clock]
    append text "root_chain $clock [llength $cells] [join [lsort -unique $cells] ,]\n"
  }

  # paths left unbalanced
  set unbalanced [expr {[dict exists $plan unbalanced] ? [dict get $plan unbalanced] : {}}]
  append text "#\n# Unbalanced paths: clock instance/pin reason detail\n"
  foreach fields $unbalanced {
    append text "unbalanced [join $fields]\n"
  }
  append text [trim_record]
  append text "#\n# [llength $branches] branches measured, $wide of $shared shared levels over 5% spread,\
    $missed_structures of $structures structures missed,\n#   $missed mode and corner skews over the bar,\
    [llength $unbalanced] paths left unbalanced,\n#   $wide_final final-stage levels over 5% and $cuts cut\
    detours, not held to the bar\n"
  sinope::write_file $out $text
  sinope::say "$missed skews over the bar, $wide of $shared shared levels over 5% spread,\
    $missed_structures structures missed, [llength $unbalanced] unbalanced paths"
  sinope::say "wrote $out"
}

# Level records of the planner's levels command on the routed lengths, and
# the counts {shared wide structures missed wide_final cuts}
proc level_records {branches} {
  set measure [file join [sinope::option times] levels.measure]
  set levels [file join [sinope::option times] levels]
  set text "sinope-measure 2\n"
  foreach branch $branches {
    lassign $branch net driver load level length
    append text "routed $net $driver $load $length\n"
  }
  sinope::write_file $measure $text
  if {[catch {exec [sinope::option planner] levels --problem [sinope::option problem] \
                --plan [sinope::option plan] --measure $measure --out $levels 2>@1} message]} {
    sinope::die "the planner's levels command failed: [lindex [split $message \n] end]"
  }
  set channel [open $levels]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set shared "# Shared levels, root to last shared level, held to the spread bar\n"
  append shared "# level: clock index cells branches shortest longest spread (um, percent)\n"
  append shared "# structure: clock ports levels same_levels same_cells result\n"
  append shared "# spread: clock widest result (percent)\n"
  set final "#\n# Final stages, below the last shared level, not held to the spread bar\n"
  append final "# final_level: clock plan_level kind cells pieces shortest longest spread (um, percent)\n"
  append final "# cut: clock plan_level net driver load planned routed (um), a detour the router cut\n"
  append final "# final: clock port routed length from the last shared level (um)\n"
  set counts {}
  foreach line [lrange $lines 1 end] {
    switch [lindex $line 0] {
      level - structure - spread { append shared "$line\n" }
      final_level - cut - final { append final "$line\n" }
      counts { set counts [lrange $line 1 end] }
      default { sinope::die "$levels: unknown record $line" }
    }
  }
  if {[lindex $lines 0] ne "sinope-levels 1" || [llength $counts] != 6} {
    sinope::die "$levels is cut short"
  }
  return [list "#\n$shared$final" $counts]
}

# The trim record from WORK/trim.choice, when trim has run
proc trim_record {} {
  set path [file join $::config(work) trim.choice]
  if {![file readable $path]} {
    return ""
  }
  set figures [dict create routed {- - -} refit {- - -}]
  set kept ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
      figures { dict set figures [lindex $line 1] [list [lindex $line 2] [lindex $line 5] [lindex $line 8]] }
      kept { set kept [lrange $line 1 2] }
    }
  }
  close $channel
  if {[llength $kept] != 2} {
    sinope::die "$path has no kept record"
  }
  set text "#\n# trim: kept reason, then skew (percent of the bar), widest shared level (percent) and violations\n"
  append text "#   of the routed and of the rerouted chip\n"
  return "${text}trim [join $kept] [join [dict get $figures routed]] [join [dict get $figures refit]]\n"
}

sinope::run {
  sinope::load_config [sinope::option config] {db corners liberty,* modes sdc,* layers prefix work}
  switch [sinope::option phase] {
    time {
      time_ports [sinope::option mode] [sinope::option corner] [sinope::option spef] [sinope::option out]
    }
    write {
      write_report [sinope::option out]
    }
    default {
      sinope::die "unknown report phase [sinope::option phase]"
    }
  }
}
