# Trunk trim after routing and extraction

set sinope_guide_library 1
source [file join [file dirname [info script]] sinope_common.tcl]
source [file join [file dirname [info script]] sinope_changes.tcl]
source [file join [file dirname [info script]] sinope_routes.tcl]
source [file join [file dirname [info script]] sinope_guide.tcl]
sinope::start trim

# Partition clock ports of the trunk problem
proc problem_sinks {path} {
  set sinks {}
  foreach record [sinope::read_problem $path] {
    lassign $record line keyword fields
    if {$keyword eq "sink"} {
      lappend sinks [list [lindex $fields 1] [lindex $fields 2]]
    }
  }
  sinope::stop_on_faults
  if {[llength $sinks] == 0} {
    sinope::die "$path has no sink"
  }
  return $sinks
}

# Reads the timing views of one mode at one corner: the top netlist, its
# SPEF and the partitions' abstracts, plus any partition SPEF.
proc load_timing {mode corner spef} {
  sinope::read_corner $corner
  sinope::say "reading the SDC of mode $mode"
  read_sdc $::config(sdc,$mode)
  set_propagated_clock [all_clocks]
  sinope::say "reading $spef"
  read_spef $spef
  foreach {instance path} [sinope::config_list partition_spef] {
    read_spef -path $instance $path
  }
  sta::find_timing
}

# Early and late rising arrival midrange and late rising slew at a pin
proc port_timing {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return {}
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![sinope::is_number $early] || ![sinope::is_number $late] || ![sinope::is_number $slew]} {
    return {}
  }
  return [list [expr {($early + $late) / 2.0}] $slew]
}

proc measure {mode corner spef out} {
  sinope::read_design [sinope::option db]
  set sinks [problem_sinks [sinope::option problem]]
  load_timing $mode $corner $spef
  set text ""
  foreach sink $sinks {
    lassign $sink instance pin
    set timing [port_timing $instance/$pin]
    if {$timing eq ""} {
      sinope::fault "no clock arrival at the partition clock port $instance/$pin in mode $mode at corner $corner"
      continue
    }
    lassign $timing arrival slew
    append text "measure $instance $pin $mode $corner [format %.3f $arrival] [format %.3f $slew]\n"
  }
  sinope::stop_on_faults
  append text [measure_ceilings $mode $corner $sinks]
  sinope::write_file $out $text
  sinope::say "mode $mode, corner $corner: measured [llength $sinks] ports"
}

# Latest arrival of every measured port that its port paths allow, on the
# routed chip with the flow's repairs in it
proc measure_ceilings {mode corner sinks} {
  set data [sinope::data_ports]
  set text ""
  foreach sink $sinks {
    lassign $sink instance pin
    set ceiling [sinope::port_ceiling $instance/$pin $data]
    if {$ceiling eq ""} { continue }
    lassign $ceiling arrival chip_port
    append text "port_ceiling $instance $pin $mode $corner [format %.3f $arrival] $chip_port\n"
  }
  return $text
}

proc lengths {out} {
  sinope::read_design [sinope::option db]
  set plan_path [sinope::option plan]
  set plan [sinope::read_plan $plan_path]
  sinope::stop_on_faults
  set branches [routes::branch_lengths $plan_path $plan]
  sinope::stop_on_faults
  set text ""
  foreach branch $branches {
    lassign $branch net driver load level length
    append text "routed $net $driver $load $length\n"
  }
  sinope::write_file $out $text
  sinope::say "measured the routed length of [llength $branches] branches"
}

# Applies the delta and reroutes the touched nets with the detailed router
proc apply_delta {out} {
  set changes_path [sinope::option changes]
  set plan_path [sinope::option plan]
  lassign [sinope::read_changes $changes_path] design records
  set plan [sinope::read_plan $plan_path]
  sinope::stop_on_faults
  sinope::read_design [sinope::option db]
  if {$design ne [$::block getName]} {
    sinope::die "$changes_path: the change list is for design $design, the database holds [$::block getName]"
  }
  set applied [lsearch -all -inline -not -regexp -index 1 $records {^(add_guide|remove_guides)$}]
  if {[llength $records] == 0} {
    sinope::say "the delta is empty; nothing to reroute"
    sinope::write_db_atomic $out
    return
  }

  # take the fillers out so that cells can move, and remember them
  set fillers {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  if {[llength $fillers] > 0} {
    remove_fillers
  }
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  # apply the records and legalize
  changes::replay $changes_path $applied 1
  if {[llength $fillers] > 0} {
    filler_placement $fillers
  }

  # nets touched by the records, by moved cells and by new guides
  set touched [dict create]
  foreach record $records {
    lassign $record line keyword fields
    switch $keyword {
      add_net - set_ndr - remove_guides - add_guide { dict set touched [lindex $fields 0] 1 }
      connect { dict set touched [lindex $fields 0] 1 }
      disconnect - move_inst - swap_master {
        set inst [$::block findInst [lindex $fields 0]]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
              dict set touched [[$iterm getNet] getName] 1
            }
          }
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $name
    }
  }

  # new guides for the touched trunk nets
  set trunk_nets {}
  foreach record $plan {
    lassign $record line keyword fields
    if {$keyword eq "branch" && [lindex $fields 2] in $nets} {
      lappend trunk_nets [lindex $fields 2]
    }
  }
  set trunk_nets [lsort -unique $trunk_nets]
  if {[llength $trunk_nets] > 0} {
    write_guides $plan_path $plan $changes_path $records [sinope::option problem] $trunk_nets
  }

  # destroy their wires and reroute with the detailed router alone
  foreach name $nets {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  sinope::say "rerouting [llength $nets] touched nets ([llength $trunk_nets] of the trunk) with the detailed router"
  set drc_report [file join $::config(work) logs trim.drc.rpt]
  detailed_route -verbose 0 -output_drc $drc_report
  if {![file readable $drc_report]} {
    sinope::die "the detailed router wrote no violation report $drc_report"
  }
  set violations 0
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
  if {$violations > 0} {
    sinope::die "the detailed router left $violations violations after the reroute (see $drc_report)"
  }
  sinope::say "the reroute left no routing violation"
  set open {}
  foreach name $nets {
    if {[[$::block findNet $name] getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    sinope::die "the detailed router left [llength $open] touched nets unrouted: [lrange $open 0 4]"
  }
  sinope::write_db_atomic $out
  sinope::say "wrote $out"
}

sinope::run {
  sinope::load_config [sinope::option config] {db corners liberty,* modes sdc,* cells layers ndr prefix work}
  switch [sinope::option phase] {
    measure {
      measure [sinope::option mode] [sinope::option corner] [sinope::option spef] [sinope::option out]
    }
    lengths {
      lengths [sinope::option out]
    }
    apply {
      apply_delta [sinope::option out]
    }
    default {
      sinope::die "unknown trim phase [sinope::option phase]"
    }
  }
}
