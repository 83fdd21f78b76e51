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
  append text [trunk_limits $mode $corner [sinope::option plan]]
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
  if {[sinope::option spefs {}] ne {}} {
    check_spef $plan [sinope::option spefs] [file dirname $out]
  }
  set text ""
  foreach branch $branches {
    lassign $branch net driver load level length
    append text "routed $net $driver $load $length\n"
  }
  sinope::write_file $out $text
  sinope::say "measured the routed length of [llength $branches] branches"
}

# Seconds since the last call, for the time of each step of the reroute
proc lap {} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::lap_start) / 1000.0}]
  set ::lap_start $now
  return [format %.1f $seconds]
}

# Applies the delta and reroutes the touched nets with the detailed router
proc apply_delta {out} {
  set ::lap_start [clock milliseconds]
  set changes_path [sinope::option changes]
  set plan_path [sinope::option plan]
  lassign [sinope::read_changes $changes_path] design records
  set plan [sinope::read_plan $plan_path]
  sinope::stop_on_faults
  sinope::read_design [sinope::option db]
  if {$design ne [$::block getName]} {
    sinope::die "$changes_path: the change list is for design $design, the database holds [$::block getName]"
  }
  sinope::say "read the database in [lap] s"
  set applied [lsearch -all -inline -not -regexp -index 1 $records {^(add_guide|remove_guides)$}]
  if {[llength $records] == 0} {
    sinope::say "the delta is empty; nothing to reroute"
    sinope::write_db_atomic $out
    return
  }

  # Take the fillers out so that cells can move, and keep them out of the
  # detailed router, which otherwise spends about a fifth of its time on
  # their pins. They go back once the nets are routed, as in the stock flow.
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
  sinope::say "removed the fillers in [lap] s"
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  # apply the records and legalize
  changes::replay $changes_path $applied 1
  sinope::say "applied the delta and legalized in [lap] s"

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
  sinope::say "found the touched nets and guided them in [lap] s"

  # destroy their wires and reroute with the detailed router alone
  foreach name $nets {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  sinope::say "destroyed their wires in [lap] s"
  sinope::say "rerouting [llength $nets] touched nets ([llength $trunk_nets] of the trunk) with the detailed router"
  set drc_report [file join $::config(work) logs trim.drc.rpt]
  detailed_route -verbose 1 -output_drc $drc_report
  sinope::say "the detailed router took [lap] s"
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
    reroute_failed "the detailed router left $violations violations after the reroute (see $drc_report)"
    return
  }
  sinope::say "the reroute left no routing violation"
  set open {}
  foreach name $nets {
    if {[[$::block findNet $name] getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    reroute_failed "the detailed router left [llength $open] touched nets unrouted: [lrange $open 0 4]"
    return
  }

  # put the fillers back
  if {[llength $fillers] > 0} {
    filler_placement $fillers
    sinope::say "placed the fillers in [lap] s"
  }

  sinope::write_db_atomic $out
  sinope::say "wrote $out in [lap] s"
  if {[sinope::option spef {}] ne {}} {
    extract_rerouted [sinope::option spef]
    sinope::say "extracted the rerouted chip in [lap] s"
  }
}

# Nets of the plan's branches
proc plan_nets {plan} {
  set nets {}
  foreach record $plan {
    lassign $record line keyword fields
    if {$keyword eq "branch"} {
      dict set nets [lindex $fields 2] 1
    }
  }
  return [dict keys $nets]
}

# Slew and capacitance violations on the pins of the plan's branch nets, as
# the timer lists them, checked against the timer's own counts
proc trunk_limits {mode corner plan_path} {
  set plan [sinope::read_plan $plan_path]
  sinope::stop_on_faults
  set pins [dict create]
  foreach name [plan_nets $plan] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      sinope::die "the plan's net $name is not in the database"
    }
    foreach iterm [$net getITerms] {
      dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    foreach bterm [$net getBTerms] {
      dict set pins [$bterm getName] 1
    }
  }
  set report [file join $::config(work) logs trim.limits.$mode.$corner.[pid].rpt]
  report_check_types -max_slew -max_capacitance -violators -max_count 1000000 > $report
  set counts [dict create slew 0 cap 0 slew_all 0 cap_all 0]
  set kind ""
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    switch -regexp -- $line {
      {^max slew} { set kind slew }
      {^max capacitance} { set kind cap }
      {\(VIOLATED\)\s*$} {
        if {$kind eq "" || [llength $line] != 5} {
          close $channel
          sinope::die "cannot read the limit report line: $line"
        }
        dict incr counts ${kind}_all
        if {[dict exists $pins [lindex $line 0]]} {
          dict incr counts $kind
        }
      }
    }
  }
  close $channel
  file delete $report
  if {[dict get $counts slew_all] != [sta::max_slew_violation_count]
      || [dict get $counts cap_all] != [sta::max_capacitance_violation_count]} {
    sinope::die "the limit report disagrees with the timer's counts in mode $mode at corner $corner"
  }
  return "limits $mode $corner [dict get $counts slew] [dict get $counts cap]\n"
}

# Total capacitance of each *D_NET of a SPEF, in pF, by net name
proc spef_totals {path wanted} {
  set channel [open $path]
  set names [dict create]
  set totals [dict create]
  set scale 1.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line - amount unit]} {
      set scale [expr {$amount * [dict get {PF 1.0 FF 0.001} [string toupper $unit]]}]
    } elseif {[regexp {^(\*\d+)\s+(\S+)} $line - key name]} {
      dict set names $key [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line - key total]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      if {$name in $wanted} {
        dict set totals $name [expr {$total * $scale}]
      }
    }
  }
  close $channel
  return $totals
}

# Extracts the routed database in memory and stops when a corner's given
# SPEF differs from it by more than 1% on any net of the plan's branches,
# since then the two timings of trim could not be compared
proc check_spef {plan spefs scratch} {
  set rules [sinope::config_list rcx_rules]
  if {$rules eq "" && [info exists ::env(FLOW_HOME)]} {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  }
  if {$rules eq "" || ![file readable $rules]} {
    sinope::die "no RCX rules to check the given SPEF with"
  }
  set nets [plan_nets $plan]
  define_process_corner -ext_model_index 0 sinope
  extract_parasitics -ext_model_file $rules
  set own_path [file join $scratch check.spef]
  write_spef $own_path
  set own [spef_totals $own_path $nets]
  file delete $own_path
  dict for {corner spef} $spefs {
    set given [spef_totals $spef $nets]
    foreach net $nets {
      if {![dict exists $own $net] || ![dict exists $given $net]} {
        sinope::fault "net $net has no *D_NET record in [expr {[dict exists $own $net] ? $spef : {trim's extraction}}]"
        continue
      }
      set ours [dict get $own $net]
      set theirs [dict get $given $net]
      if {abs($theirs - $ours) > 0.01 * $ours} {
        sinope::fault "the SPEF of corner $corner gives net $net [format %.3f [expr {$theirs * 1000}]] fF\
          where trim's extraction with $rules gives [format %.3f [expr {$ours * 1000}]] fF;\
          trim compares two timings only on one extraction"
      }
    }
  }
  sinope::stop_on_faults
  sinope::say "the given SPEF agrees with trim's extraction on [llength $nets] trunk nets"
}

# Extracts the rerouted database, already written, into a SPEF for the
# second timing
proc extract_rerouted {spef} {
  set rules [sinope::config_list rcx_rules]
  if {$rules eq "" && [info exists ::env(FLOW_HOME)]} {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  }
  if {$rules eq "" || ![file readable $rules]} {
    sinope::die "no RCX rules to extract the rerouted chip with"
  }
  define_process_corner -ext_model_index 0 sinope
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  sinope::say "wrote $spef"
}

# Marks a failed reroute for the choice, instead of stopping trim
proc reroute_failed {message} {
  sinope::say "warning: $message; trim keeps the routed chip"
  sinope::write_file [sinope::option failed] "$message\n"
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
