# Trunk problem extraction

source [file join [file dirname [info script]] sinope_common.tcl]
sinope::start extract

# Clock trace of one mode at one corner

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [sinope::pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

# Walks back from a net's driver through single cells towards the clock
# source and returns the first cell whose input lies on one of the nets.
proc cell_between {net nets} {
  set visited {}
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} { continue }
          set input_net [$input getNet]
          if {$input_net eq "NULL"} { continue }
          if {[$input_net getName] in $nets} {
            return [list $inst [[$input getMTerm] getName]]
          }
          if {[$input_net getName] ni $visited} {
            lappend visited [$input_net getName]
            lappend next $input_net
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# True when a register output reaches, through buffers and inverters, the
# pin of a generated clock
proc feeds_generated_clock {inst generated_pins} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        if {[sinope::pin_name $iterm] in $generated_pins} {
          return 1
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} { continue }
          set lib_cell [sinope::liberty_cell [[$load getInst] getName]]
          if {$lib_cell eq "NULL"} { continue }
          if {[sinope::cell_class $lib_cell [[$load getMTerm] getName]] in {buffer inverter}} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc trace_mode {mode corner out} {
  sinope::read_design [sinope::option db $::config(db)]

  # refuse a database that already holds a trunk
  foreach inst [$::block getInsts] {
    if {[sinope::is_own [$inst getName]]} {
      sinope::die "the database already holds trunk objects ([$inst getName]); extract reads the placed top before replay"
    }
  }

  sinope::read_corner $corner

  # check that every cell has a timing model
  set unknown {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[sinope::physical_only $master]} { continue }
    if {[sinope::liberty_cell [$inst getName]] eq "NULL"} {
      dict lappend unknown [$master getName] [$inst getName]
    }
  }
  dict for {master instances} $unknown {
    set count [llength $instances]
    sinope::fault "unknown cell $master ([lindex $instances 0][expr {$count > 1 ? " and [expr {$count - 1}] more" : ""}]) has no Liberty model at corner $corner"
  }
  sinope::stop_on_faults

  # find the partition clock ports from the Liberty clock pins
  set ports {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set name [sinope::pin_name $iterm]
      set pin [pin_object $name]
      if {$pin eq ""} {
        sinope::fault "timer does not know pin $name"
        continue
      }
      set lib_port [sta::Pin_liberty_port $pin]
      if {$lib_port ne "NULL" && [get_property $lib_port is_clock]} {
        dict set ports $name [[$iterm getNet] getName]
      }
    }
  }
  sinope::stop_on_faults

  # check the loads of every root net
  set lines {}
  set root_nets [lsort -unique [dict values $ports]]
  foreach net_name $root_nets {
    set net [$::block findNet $net_name]
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
      sinope::fault "root net $net_name has [llength $drivers] drivers, expected one"
      continue
    }
    set sinks {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} { continue }
      set name [sinope::pin_name $iterm]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $ports $name]} {
        set capacitance [get_property [sta::Pin_liberty_port [pin_object $name]] capacitance]
        lappend sinks [list $name $capacitance]
        continue
      }
      set lib_cell [sinope::liberty_cell [$inst getName]]
      set class [sinope::cell_class $lib_cell [[$iterm getMTerm] getName]]
      if {$class in {register latch}} {
        set capacitance [get_property [sta::Pin_liberty_port [pin_object $name]] capacitance]
        lappend registers [list $name $capacitance]
      } else {
        sinope::fault "unsupported cell [$inst getName] ($master, [string map {_ " "} $class]) on the root net $net_name, between its driver and the partition clock ports"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        sinope::fault "unsupported load: chip output [$bterm getName] on the root net $net_name"
      }
    }
    lappend lines [list $net_name [lindex $drivers 0] $sinks $registers]
  }
  sinope::stop_on_faults

  # take the partition ports off their nets, as after replay, before the
  # timer builds its graph; this process never writes the database
  foreach {port net} $ports {
    lassign [sinope::split_pin $port] inst_name pin_name
    [[$::block findInst $inst_name] findITerm $pin_name] disconnect
  }
  sinope::say "reading the SDC of mode $mode"
  read_sdc $::config(sdc,$mode)
  set_propagated_clock [all_clocks]

  # Time the placed nets that the trunk does not build, the mux's and the
  # divider's among them, with the stage table's own wire model, so that the
  # root arrivals and the stages planned from them agree. The platform's
  # placement estimate puts 0.17 fF/um on these nets, where they route at
  # about 0.1.
  set wires [sinope::trunk_wire_rc]
  set resistance 0.0
  set capacitance 0.0
  dict for {layer values} $wires {
    if {$layer ni $::config(layers)} { continue }
    set resistance [expr {$resistance + [lindex $values 0]}]
    set capacitance [expr {$capacitance + [lindex $values 1]}]
  }
  set count [llength $::config(layers)]
  set resistance [expr {$resistance / $count / 1000.0}]
  set capacitance [expr {$capacitance / $count}]
  sinope::say [format "placed nets timed at %.4f kohm/um and %.4f fF/um" $resistance $capacitance]
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  set wire_capacitance $capacitance
  estimate_parasitics -placement
  sta::find_timing

  # clocks at the root pins
  sinope::say "tracing the clocks of mode $mode"
  set clock_nets {}
  set clocked {}
  foreach line $lines {
    lassign $line net_name root_pin
    set clocks [clock_names [pin_object $root_pin]]
    dict set clocked $net_name $clocks
    foreach clock $clocks {
      dict lappend clock_nets $clock $net_name
    }
  }

  # one root net per clock
  dict for {clock names} $clock_nets {
    if {[llength $names] < 2} { continue }
    set nested 0
    foreach name $names {
      set between [cell_between [$::block findNet $name] [lsearch -all -inline -not -exact $names $name]]
      if {$between ne ""} {
        lassign $between inst pin
        set lib_cell [sinope::liberty_cell [$inst getName]]
        set class [expr {$lib_cell eq "NULL" ? "unknown" : [sinope::cell_class $lib_cell $pin]}]
        sinope::fault "unsupported cell [$inst getName] ([[$inst getMaster] getName], [string map {_ " "} $class]) inside the trunk of clock $clock, between net [[[$inst findITerm $pin] getNet] getName] and the partition clock ports on net $name"
        set nested 1
      }
    }
    if {!$nested} {
      sinope::fault "clock $clock reaches partition clock ports on separate nets [join $names {, }], so it has no single trunk root"
    }
  }

  # partition pins that carry a clock without being Liberty clock pins
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set name [sinope::pin_name $iterm]
      if {[dict exists $ports $name]} { continue }
      set clocks [clock_names [pin_object $name]]
      if {[llength $clocks] > 0} {
        sinope::fault "partition pin $name carries clock [lindex $clocks 0] but is no clock pin in its Liberty"
      }
    }
  }
  sinope::stop_on_faults

  # generated clock pins mark the divider
  set generated_pins {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend generated_pins [get_full_name $source]
      }
    }
  }

  # arcs, taps and arrivals of the clocked roots
  set timed {}
  foreach line $lines {
    lassign $line net_name root_pin sinks registers
    set clocks [dict get $clocked $net_name]
    if {[llength $clocks] == 0} {
      lappend timed [list trunk $net_name $root_pin {} {} {} {} {} {}]
      continue
    }
    set arcs {}
    set sink_names {}
    foreach sink $sinks {
      lassign $sink name capacitance
      lappend sink_names $name
      lassign [sinope::split_pin $name] inst_name pin_name
      set master [[[$::block findInst $inst_name] getMaster] getName]
      set result [sinope::clock_tree_arcs $::config(liberty,$corner) $master $pin_name]
      if {[llength $result] == 1} {
        sinope::fault "partition clock pin $name at corner $corner: [lindex $result 0]"
        continue
      }
      lappend arcs [list $name {*}$result $capacitance]
    }
    set taps {}
    foreach register $registers {
      lassign $register name capacitance
      lassign [sinope::split_pin $name] inst_name pin_name
      set reason top_register
      if {[feeds_generated_clock [$::block findInst $inst_name] $generated_pins]} {
        set reason divider
      }
      lappend taps [list $name $capacitance $reason]
    }
    set pin [pin_object $root_pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {![sinope::is_number $early] || ![sinope::is_number $late] || ![sinope::is_number $slew]} {
      sinope::fault "no clock arrival at the root pin $root_pin in mode $mode at corner $corner"
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend timed [list trunk $net_name $root_pin $clocks $sink_names $taps $arcs $arrival $slew]
  }
  sinope::stop_on_faults

  # Time the clocked roots with a probe on one root net at a time
  set probe 0.0
  foreach master $::config(cells) {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} { continue }
    set iterator [$lib_cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {![$port is_pwr_gnd] && [sta::liberty_port_direction $port] eq "input"} {
        set probe [expr {max($probe, [get_property $port capacitance])}]
      }
    }
    $iterator finish
  }
  if {$probe <= 0} {
    sinope::die "no input capacitance among the candidate cells at corner $corner"
  }
  set timed [probe_roots $timed $probe [expr {$probe + 60 * $wire_capacitance}]]
  set timed [port_ceilings $timed $ports]

  set text ""
  foreach line $timed {
    append text "[list {*}$line]\n"
  }
  sinope::write_file $out $text
  set count [llength [lsearch -all -inline -not -index 3 $timed {}]]
  sinope::say "mode $mode, corner $corner: $count clocked trunk roots"
}

# Arrival and slew at every clocked root with a probe load on one clocked
# root net at a time, the others bare, at two loads. The functional clock's
# root net holds the divider's clock pin, so its load moves the divided root
# as well. Each line gains its probes, {net load arrival slew} per probe.
proc probe_roots {timed first second} {
  set probes {}
  foreach probed $timed {
    if {[llength [lindex $probed 3]] == 0} { continue }
    set net [get_nets [lindex $probed 1]]
    foreach load [list $first $second] {
      set_load -pin_load $load $net

      # A generated clock keeps its source latency across an incremental
      # update, so every probe needs a full one.
      sta::find_timing -full_update
      foreach line $timed {
        if {[llength [lindex $line 3]] == 0} { continue }
        set pin [pin_object [lindex $line 2]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        if {![sinope::is_number $early] || ![sinope::is_number $late] || ![sinope::is_number $slew]} {
          sinope::fault "no clock arrival at the root pin [lindex $line 2] with a probe on [lindex $probed 1]"
          continue
        }
        dict lappend probes [lindex $line 1] [list [lindex $probed 1] $load [expr {($early + $late) / 2.0}] $slew]
      }
    }
    set_load -pin_load 0 $net
  }
  sinope::stop_on_faults
  set result {}
  foreach line $timed {
    set own {}
    if {[dict exists $probes [lindex $line 1]]} {
      set own [dict get $probes [lindex $line 1]]
    }
    lappend result [concat [lrange $line 0 8] [list $own]]
  }
  return $result
}

# Latest arrival at every partition clock port that the chip's port paths
# allow, with the ports back on their root nets in memory. The slack s is the
# least of the hold slacks from the data inputs into the instance and the
# setup slacks from it to the data outputs, and every ps of arrival costs k
# ps of them, k being the port's late arrival over its mean. Each line gains
# its ceilings, {port ceiling chip_port} per port with port paths.
proc port_ceilings {timed ports} {
  foreach {port net} $ports {
    lassign [sinope::split_pin $port] inst_name pin_name
    [[$::block findInst $inst_name] findITerm $pin_name] connect [$::block findNet $net]
  }
  estimate_parasitics -placement
  sta::find_timing -full_update

  set data [sinope::data_ports]
  set ceilings {}
  foreach {port net} $ports {
    set ceiling [sinope::port_ceiling $port $data]
    if {$ceiling ne ""} {
      dict lappend ceilings $net [list $port {*}$ceiling]
    }
  }
  set result {}
  foreach line $timed {
    set own {}
    if {[dict exists $ceilings [lindex $line 1]]} {
      set own [dict get $ceilings [lindex $line 1]]
    }
    lappend result [concat $line [list $own]]
  }
  return $result
}

# Trunk problem from the traces

proc gcell_size {} {
  set grid [$::block getGCellGrid]
  if {$grid ne "NULL"} {
    set lines [$grid getGridX]
    if {[llength $lines] > 1} {
      return [sinope::um [expr {[lindex $lines 1] - [lindex $lines 0]}]]
    }
  }
  if {[info exists ::config(gcell)]} {
    return [format %.3f $::config(gcell)]
  }

  # the global router's default on this platform: 15 times the average
  # track pitch of the second routing layer, in whole dbu
  set layer [$::tech findRoutingLayer 2]
  set tracks [expr {$layer eq "NULL" ? "NULL" : [$::block findTrackGrid $layer]}]
  if {$tracks eq "NULL"} {
    sinope::die "no gcell grid, no sinope(gcell) and no tracks on the second routing layer"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$tracks getGridY]
  } else {
    set lines [$tracks getGridX]
  }
  set lines [lsort -integer $lines]
  set step [expr {([lindex $lines end] - [lindex $lines 0]) / ([llength $lines] - 1)}]
  return [sinope::um [expr {15 * $step}]]
}

proc box_text {box} {
  return "[sinope::um [$box xMin]] [sinope::um [$box yMin]] [sinope::um [$box xMax]] [sinope::um [$box yMax]]"
}

proc pin_layer {iterm} {
  set best ""
  set best_level -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $best_level} {
        set best [$layer getName]
        set best_level [$layer getRoutingLevel]
      }
    }
  }
  return $best
}

# Side of the instance that the pin faces and the midpoint of the pin's
# outer edge, in um
proc sink_geometry {iterm} {
  set inst [$iterm getInst]
  set outline [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set distance [dict create \
    W [expr {$x - [$outline xMin]}] E [expr {[$outline xMax] - $x}] \
    S [expr {$y - [$outline yMin]}] N [expr {[$outline yMax] - $y}]]
  set side W
  dict for {name value} $distance {
    if {$value < [dict get $distance $side]} { set side $name }
  }
  switch $side {
    W { set x [$pin xMin] }
    E { set x [$pin xMax] }
    S { set y [$pin yMin] }
    N { set y [$pin yMax] }
  }
  return [list $side [sinope::um $x] [sinope::um $y]]
}

proc pin_center {name} {
  if {[string first / $name] >= 0} {
    lassign [sinope::split_pin $name] inst_name pin_name
    set box [[[$::block findInst $inst_name] findITerm $pin_name] getBBox]
  } else {
    set box [[$::block findBTerm $name] getBBox]
  }
  return [list [sinope::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [sinope::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Probe, port ceiling and configured ceiling records of the merged traces
proc probe_and_ceiling_records {trunks modes corners} {
  set text ""
  dict for {net trunk} $trunks {
    foreach mode $modes {
      foreach corner $corners {
        foreach probe [dict get $trunk probes,$mode,$corner] {
          lassign $probe probed load arrival slew
          if {![dict exists $trunks $probed]} { continue }
          append text "root_probe [dict get $trunk name] $mode $corner [dict get $trunks $probed name]\
            [format %.4f $load] [format %.3f $arrival] [format %.3f $slew]\n"
        }
      }
    }
  }
  dict for {net trunk} $trunks {
    foreach mode $modes {
      foreach corner $corners {
        foreach ceiling [dict get $trunk ceilings,$mode,$corner] {
          lassign $ceiling port arrival chip_port
          append text "port_ceiling [join [sinope::split_pin $port] { }] $mode $corner [format %.3f $arrival]\
            [string map {{ } _} $chip_port]\n"
        }
      }
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      if {[info exists ::config(latency_ceiling,$mode,$corner)]} {
        set limit $::config(latency_ceiling,$mode,$corner)
        if {![sinope::is_positive $limit]} {
          sinope::die "sinope(latency_ceiling,$mode,$corner) must be a positive latency in ps, found '$limit'"
        }
        append text "latency_ceiling $mode $corner [format %.3f $limit]\n"
      }
    }
  }
  return $text
}

proc merge {out trace_dir} {
  set corners $::config(corners)
  set modes $::config(modes)

  # read the traces
  foreach mode $modes {
    foreach corner $corners {
      set path $trace_dir/trace.$mode.$corner
      if {![file readable $path]} {
        sinope::die "missing clock trace of mode $mode at corner $corner"
      }
      set channel [open $path]
      set trace($mode,$corner) [split [string trim [read $channel]] \n]
      close $channel
    }
  }
  sinope::read_design [sinope::option db $::config(db)]

  # name the trunks after their first clock
  set trunks {}
  set names {}
  foreach mode $modes {
    foreach line $trace($mode,[lindex $corners 0]) {
      lassign $line kind net root_pin clocks
      if {[llength $clocks] == 0 || [dict exists $trunks $net]} { continue }
      set name [lindex $clocks 0]
      if {$name in $names} {
        set name ${name}_$mode
      }
      lappend names $name
      dict set trunks $net [dict create name $name root_pin $root_pin sinks {} taps {}]
    }
  }

  # gather sinks, taps, arcs and arrivals
  foreach mode $modes {
    foreach corner $corners {
      set seen {}
      foreach line $trace($mode,$corner) {
        lassign $line kind net root_pin clocks sinks taps arcs arrival slew probes ceilings
        if {[llength $clocks] == 0 || ![dict exists $trunks $net]} { continue }
        lappend seen $net
        dict set trunks $net arrival,$mode,$corner [list $arrival $slew]
        dict set trunks $net probes,$mode,$corner $probes
        dict set trunks $net ceilings,$mode,$corner $ceilings
        dict set trunks $net sinks [lsort -unique [concat [dict get $trunks $net sinks] $sinks]]
        foreach arc $arcs {
          set arc_of([lindex $arc 0],$corner) [lrange $arc 1 end]
        }
        foreach tap $taps {
          lassign $tap pin capacitance reason
          if {![info exists tap_of($net,$pin)] || $reason eq "divider"} {
            set tap_of($net,$pin) [list $capacitance $reason]
          }
        }
      }
      foreach net [dict keys $trunks] {
        if {$net ni $seen} {
          sinope::fault "the trunk root net $net has no clock in mode $mode at corner $corner"
        }
      }
    }
  }
  sinope::stop_on_faults

  set text "sinope-problem 2\n# Generated by sinope extract\n"
  append text "design [$::block getName]\n"
  append text "die [box_text [$::block getDieArea]]\n"
  append text "core [box_text [$::block getCoreArea]]\n"

  # row grid
  set rows [$::block getRows]
  if {[llength $rows] == 0} {
    sinope::die "the database has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x0 ""
  set y0 ""
  foreach row $rows {
    lassign [$row getOrigin] x y
    if {$x0 eq "" || $x < $x0} { set x0 $x }
    if {$y0 eq "" || $y < $y0} { set y0 $y }
  }
  foreach row $rows {
    lassign [$row getOrigin] x y
    if {[[$row getSite] getWidth] != $site_width || [[$row getSite] getHeight] != $row_height
        || ($x - $x0) % $site_width != 0 || ($y - $y0) % $row_height != 0} {
      sinope::die "row [$row getName] is off the row grid of [$site getName]"
    }
  }
  append text "rows [sinope::um $row_height] [sinope::um $site_width] [sinope::um $x0] [sinope::um $y0]\n"
  append text "gcell [gcell_size]\n"
  foreach corner $corners { append text "corner $corner\n" }
  foreach mode $modes { append text "mode $mode\n" }

  # obstacles
  set partitions {}
  dict for {net trunk} $trunks {
    foreach sink [dict get $trunk sinks] {
      lappend partitions [lindex [sinope::split_pin $sink] 0]
    }
  }
  set trunk_layers $::config(layers)
  foreach layer $trunk_layers {
    if {[$::tech findLayer $layer] eq "NULL"} {
      sinope::fault "trunk layer $layer is not in the technology"
    }
  }
  sinope::stop_on_faults
  set counts {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$inst isPlaced]} { continue }
    if {[$master isBlock]} {
      set kind [expr {$name in $partitions ? "partition" : "macro"}]
      append text "obstacle $kind $name [box_text [$inst getBBox]]\n"
      dict incr counts $kind
    } elseif {[$inst isFixed]} {
      append text "obstacle fixed_cell $name [box_text [$inst getBBox]]\n"
      dict incr counts fixed_cell
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set outline [$inst getBBox]
      append text "obstacle halo $name [sinope::um [expr {[$outline xMin] - [$halo xMin]}]]\
        [sinope::um [expr {[$outline yMin] - [$halo yMin]}]]\
        [sinope::um [expr {[$outline xMax] + [$halo xMax]}]]\
        [sinope::um [expr {[$outline yMax] + [$halo yMax]}]]\n"
      dict incr counts halo
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} { continue }
    append text "obstacle route_blockage obstruction_[$obstruction getId] [box_text $box]\n"
    dict incr counts route_blockage
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
    append text "obstacle place_blockage blockage_[$blockage getId] [box_text [$blockage getBBox]]\n"
    dict incr counts place_blockage
  }

  # power straps on the trunk layers
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} { continue }
        set layer [$sbox getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} { continue }
        append text "strap [$layer getName] [box_text $sbox]\n"
        dict incr counts strap
      }
    }
  }

  # gaps in the rows, where cut rows leave no site
  set core [$::block getCoreArea]
  foreach row $rows {
    lassign [$row getOrigin] x y
    lappend spans($y) [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
  }
  set open {}
  set gap_index 0
  for {set y $y0} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    set gaps {}
    set cursor [$core xMin]
    if {[info exists spans($y)]} {
      foreach span [lsort -integer -index 0 $spans($y)] {
        lassign $span a b
        if {$a > $cursor} { lappend gaps [list $cursor $a] }
        set cursor [expr {max($cursor, $b)}]
      }
    }
    if {$cursor < [$core xMax]} { lappend gaps [list $cursor [$core xMax]] }
    set still {}
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set still $gap [dict get $open $gap]
      } else {
        dict set still $gap $y
      }
    }
    dict for {gap start} $open {
      if {![dict exists $still $gap]} {
        lassign $gap a b
        append text "obstacle place_blockage row_gap_[incr gap_index] [sinope::um $a] [sinope::um $start] [sinope::um $b] [sinope::um $y]\n"
        dict incr counts place_blockage
      }
    }
    set open $still
  }
  dict for {gap start} $open {
    lassign $gap a b
    append text "obstacle place_blockage row_gap_[incr gap_index] [sinope::um $a] [sinope::um $start] [sinope::um $b] [sinope::um $y]\n"
    dict incr counts place_blockage
  }

  # clocks and their root arrivals
  dict for {net trunk} $trunks {
    set root_pin [dict get $trunk root_pin]
    append text "clock [dict get $trunk name] $root_pin $net [pin_center $root_pin]\n"
  }
  dict for {net trunk} $trunks {
    foreach mode $modes {
      foreach corner $corners {
        lassign [dict get $trunk arrival,$mode,$corner] arrival slew
        append text "root_arrival [dict get $trunk name] $mode $corner [format %.3f $arrival] [format %.3f $slew]\n"
      }
    }
  }
  append text [probe_and_ceiling_records $trunks $modes $corners]

  # sinks and their arcs
  set sink_count 0
  dict for {net trunk} $trunks {
    foreach sink [dict get $trunk sinks] {
      lassign [sinope::split_pin $sink] inst_name pin_name
      set inst [$::block findInst $inst_name]
      set iterm [$inst findITerm $pin_name]
      lassign [sink_geometry $iterm] side x y
      append text "sink [dict get $trunk name] $inst_name $pin_name [[$inst getMaster] getName]\
        $x $y $side [sinope::def_orient [$inst getOrient]] [pin_layer $iterm]\n"
      incr sink_count
    }
  }
  # Internal skews come for every partition master at every corner or not at
  # all, because a sink without one stands in with its wider arcs' span and
  # would loosen the bar. One wider than the arcs' span (5% derate allowed)
  # is a stale figure.
  set given [llength [array names ::config internal_skew,*]]
  dict for {net trunk} $trunks {
    foreach sink [dict get $trunk sinks] {
      lassign [sinope::split_pin $sink] inst_name pin_name
      set master [[[$::block findInst $inst_name] getMaster] getName]
      foreach corner $corners {
        if {!$given} { continue }
        if {![info exists ::config(internal_skew,$master,$corner)]} {
          sinope::fault "no sinope(internal_skew,$master,$corner), though other internal skews are given"
          continue
        }
        lassign $arc_of($sink,$corner) minimum maximum
        if {$::config(internal_skew,$master,$corner) > 1.05 * ($maximum - $minimum) + 0.5} {
          sinope::fault "sinope(internal_skew,$master,$corner) is $::config(internal_skew,$master,$corner) ps,\
            wider than the span of the arcs of $sink ([format %.3f [expr {$maximum - $minimum}]] ps)"
        }
      }
    }
  }
  sinope::stop_on_faults
  dict for {net trunk} $trunks {
    foreach sink [dict get $trunk sinks] {
      lassign [sinope::split_pin $sink] inst_name pin_name
      foreach corner $corners {
        lassign $arc_of($sink,$corner) minimum maximum capacitance
        append text "sink_arc $inst_name $pin_name $corner [format %.3f $minimum] [format %.3f $maximum] [format %.4f $capacitance]\n"
        set master [[[$::block findInst $inst_name] getMaster] getName]
        if {[info exists ::config(internal_skew,$master,$corner)]} {
          append text "sink_skew $inst_name $pin_name $corner [format %.3f $::config(internal_skew,$master,$corner)]\n"
        }
      }
    }
  }

  # taps and dont-touch nets
  dict for {net trunk} $trunks {
    foreach key [lsort [array names tap_of $net,*]] {
      set pin [string range $key [string length $net,] end]
      lassign $tap_of($key) capacitance reason
      append text "tap [dict get $trunk name] [join [sinope::split_pin $pin] { }] [pin_center $pin] [format %.4f $capacitance] $reason\n"
    }
  }
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch]} {
      append text "dont_touch [$net getName]\n"
    }
  }

  sinope::write_file $out $text
  set summary [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]
  sinope::say "[dict size $trunks] clocks, $sink_count sinks, obstacles: $summary"
  sinope::say "wrote $out"
}

sinope::run {
  sinope::load_config [sinope::option config] {db corners liberty,* modes sdc,* cells layers prefix work}
  switch [sinope::option phase] {
    trace {
      trace_mode [sinope::option mode] [sinope::option corner] [sinope::option out]
    }
    merge {
      merge [sinope::option out] [sinope::option traces]
    }
    default {
      sinope::die "unknown extract phase [sinope::option phase]"
    }
  }
}
