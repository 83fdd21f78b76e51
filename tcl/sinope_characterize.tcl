# Stage characterization of one corner

source [file join [file dirname [info script]] sinope_common.tcl]
sinope::start characterize

# Largest output capacitance of a cell's pin from the Liberty text, in fF
proc max_capacitance {files master pin} {
  foreach path $files {
    set text [sinope::liberty_text $path]
    if {[string first $master $text] < 0} { continue }
    set cell [sinope::find_group $text cell $master 0 [string length $text]]
    if {$cell eq ""} { continue }
    set scale 1.0
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(ff|pf)"?\s*\)} [string tolower $text] -> amount unit]} {
      set scale [expr {$amount * ($unit eq "pf" ? 1000.0 : 1.0)}]
    }
    lassign $cell open close
    set group [sinope::find_group $text pin $pin $open $close]
    if {$group ne "" && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} \
        [string range $text {*}$group] -> value]} {
      return [expr {$value * $scale}]
    }
    if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text -> value]} {
      return [expr {$value * $scale}]
    }
    return ""
  }
  return ""
}

# Centre of a master pin's shapes, in um from the cell's lower left as drawn
proc pin_offset {master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} { return "" }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend boxes $box }
  }
  if {![llength $boxes]} { return "" }
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]]
}

proc add_cap {name node value} {
  upvar 1 $name caps
  if {[dict exists $caps $node]} {
    set value [expr {[dict get $caps $node] + $value}]
  }
  dict set caps $node $value
}

# Lengths in um, fanouts, and slews as fractions of the slew limit
set lengths {0.5 2 10 25 50 75 100 150 200 300}
set fanouts {1 2 3 4 5 6 7 8}
set slew_fractions {0.1 0.25 0.5 1.0}
set extra_loads {2 5 10 20}
set segment_length 10.0

sinope::run {
  sinope::load_config [sinope::option config] {db corners liberty,* cells layers slew_limit prefix work}
  set corner [sinope::option corner]
  set out [sinope::option out]
  sinope::read_design $::config(db)
  foreach layer $::config(layers) {
    if {[$::tech findLayer $layer] eq "NULL" || [[$::tech findLayer $layer] getType] ne "ROUTING"} {
      sinope::fault "trunk layer $layer is no routing layer of the technology"
    }
  }
  sinope::stop_on_faults

  # wire RC of the trunk layers
  set wires [sinope::trunk_wire_rc]

  sinope::read_corner $corner

  # candidate cells
  set cell_info {}
  foreach master_name $::config(cells) {
    set master [[ord::get_db] findMaster $master_name]
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$master eq "NULL" || $lib_cell eq ""} {
      sinope::fault "candidate cell $master_name has no LEF or no Liberty at corner $corner"
      continue
    }
    if {![$lib_cell is_buffer]} {
      sinope::fault "candidate cell $master_name is not a buffer, unsupported"
      continue
    }
    set input ""
    set output ""
    set iterator [$lib_cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} { continue }
      switch [sta::liberty_port_direction $port] {
        input { set input $port }
        output { set output $port }
      }
    }
    $iterator finish
    set limit [max_capacitance $::config(liberty,$corner) $master_name [get_name $output]]
    if {$limit eq ""} {
      sinope::fault "candidate cell $master_name has no max_capacitance at corner $corner"
      continue
    }
    set width [expr {double([$master getWidth]) / $::dbu}]
    set height [expr {double([$master getHeight]) / $::dbu}]
    set offsets {}
    foreach port [list $input $output] {
      set offset [pin_offset $master [get_name $port]]
      if {$offset eq ""} {
        sinope::fault "candidate cell $master_name has no shape on pin [get_name $port]"
        break
      }
      lappend offsets {*}$offset
    }
    if {[llength $offsets] != 4} { continue }
    dict set cell_info $master_name [dict create input [get_name $input] output [get_name $output] \
      capacitance [get_property $input capacitance] area [expr {$width * $height}] \
      width $width height $height limit $limit offsets $offsets]
  }
  sinope::stop_on_faults

  # load capacitances per branch: the candidates' inputs and a few fixed ones
  set loads $extra_loads
  dict for {name info} $cell_info {
    lappend loads [dict get $info capacitance]
  }
  set loads [lsort -real -unique [lmap value $loads {format %.4f $value}]]
  set load_master [lindex $::config(cells) 0]
  dict for {name info} $cell_info {
    if {[dict get $info capacitance] < [dict get $cell_info $load_master capacitance]} {
      set load_master $name
    }
  }
  set load_pin [dict get $cell_info $load_master input]
  set load_input [dict get $cell_info $load_master capacitance]
  set slews [lmap fraction $slew_fractions {expr {$fraction * $::config(slew_limit)}}]

  # test netlist: one driver a stage, its branches ending on load cells
  sinope::say "building the test netlist"
  set prefix sinope_char_
  set index 0
  set stages {}
  set spef ""
  set r_h [lindex [dict get $wires [lindex $::config(layers) 0]] 0]
  set c_h [lindex [dict get $wires [lindex $::config(layers) 0]] 1]
  set r_v [lindex [dict get $wires [lindex $::config(layers) 1]] 0]
  set c_v [lindex [dict get $wires [lindex $::config(layers) 1]] 1]
  foreach slew $slews {
    set port_name ${prefix}in_$index
    set input_net [odb::dbNet_create $::block $port_name]
    set bterm [odb::dbBTerm_create $input_net $port_name]
    $bterm setIoType INPUT
    set slew_port($slew) $port_name
    foreach driver $::config(cells) {
      set driver_master [[ord::get_db] findMaster $driver]
      set driver_in [dict get $cell_info $driver input]
      set driver_out [dict get $cell_info $driver output]
      foreach fanout $fanouts {
        foreach length $lengths {
          foreach load $loads {
            # The loads are rounded to 0.1 aF, so the load cell's own input can
            # read a hair below its unrounded capacitance
            set extra [expr {$load - $load_input}]
            if {$extra < -1e-3} { continue }
            set extra [expr {max(0.0, $extra)}]
            set name ${prefix}d$index
            set inst [odb::dbInst_create $::block $driver_master $name]
            [$inst findITerm $driver_in] connect $input_net
            set net [odb::dbNet_create $::block ${prefix}n$index]
            [$inst findITerm $driver_out] connect $net
            set loads_of {}
            for {set branch 0} {$branch < $fanout} {incr branch} {
              set load_name ${prefix}l${index}_$branch
              set load_inst [odb::dbInst_create $::block [[ord::get_db] findMaster $load_master] $load_name]
              [$load_inst findITerm $load_pin] connect $net
              lappend loads_of $load_name
            }

            # branches split at the driver, half on each trunk layer
            set segments [expr {max(2, int(ceil($length / $segment_length)))}]
            if {$segments % 2} { incr segments }
            set piece [expr {double($length) / $segments}]
            set half_caps [dict create]
            set resistors {}
            set total [expr {$fanout * $extra}]
            set node_number 0
            foreach load_name $loads_of {
              set node "$name:$driver_out"
              for {set step 1} {$step <= $segments} {incr step} {
                set horizontal [expr {$step <= $segments / 2}]
                set r [expr {$piece * ($horizontal ? $r_h : $r_v)}]
                set c [expr {$piece * ($horizontal ? $c_h : $c_v)}]
                set next [expr {$step == $segments ? "$load_name:$load_pin" : "${prefix}n$index:[incr node_number]"}]
                lappend resistors [list $node $next $r]
                add_cap half_caps $node [expr {$c / 2.0}]
                add_cap half_caps $next [expr {$c / 2.0}]
                set total [expr {$total + $c}]
                set node $next
              }
              add_cap half_caps "$load_name:$load_pin" $extra
            }
            append spef "\n*D_NET ${prefix}n$index [format %.5f $total]\n*CONN\n*I $name:$driver_out O\n"
            foreach load_name $loads_of {
              append spef "*I $load_name:$load_pin I\n"
            }
            append spef "*CAP\n"
            set count 0
            dict for {node value} $half_caps {
              append spef "[incr count] $node [format %.6f $value]\n"
            }
            append spef "*RES\n"
            set count 0
            foreach resistor $resistors {
              lassign $resistor from to value
              append spef "[incr count] $from $to [format %.5f $value]\n"
            }
            append spef "*END\n"
            lappend stages [list $driver $slew $fanout $length $load $name [lindex $loads_of 0]]
            incr index
          }
        }
      }
    }
  }
  set header "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$::block getName]\"\n*DATE \"-\"\n*VENDOR \"sinope\"\n"
  append header "*PROGRAM \"sinope characterize\"\n*VERSION \"1\"\n*DESIGN_FLOW \"NETLIST_TYPE_VERILOG\"\n"
  append header "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set scratch [sinope::option scratch]
  file mkdir $scratch
  sinope::write_file $scratch/stages.spef "$header$spef"
  sinope::say "timing [llength $stages] stages"

  # time the stages
  create_clock -name sinope_char -period 10000
  foreach slew $slews {
    set port [get_ports $slew_port($slew)]
    set_input_delay 0 -clock sinope_char $port
    set_input_transition $slew $port
  }
  read_spef $scratch/stages.spef
  sta::find_timing

  set text "sinope-stages 1\n# Generated by sinope characterize\ncorner $corner\n"
  foreach layer $::config(layers) {
    lassign [dict get $wires $layer] resistance capacitance source
    append text "wire $layer [format %.6g $resistance] [format %.6g $capacitance] $source\n"
  }
  dict for {name info} $cell_info {
    append text "cell $name [format %.4f [dict get $info capacitance]] [format %.4f [dict get $info area]]\
      [format %.3f [dict get $info width]] [format %.3f [dict get $info height]] [format %.3f [dict get $info limit]]\
      [join [lmap value [dict get $info offsets] { format %.3f $value }]]\n"
  }
  foreach stage $stages {
    lassign $stage driver slew fanout length load name load_name
    set driver_pin [get_pins $name/[dict get $cell_info $driver input]]
    set load_pin_object [get_pins $load_name/$load_pin]
    set start [get_property $driver_pin arrival_max_rise]
    set arrival [get_property $load_pin_object arrival_max_rise]
    set output_slew [get_property $load_pin_object slew_max_rise]
    if {![sinope::is_number $arrival] || ![sinope::is_number $output_slew] || ![sinope::is_number $start]} {
      sinope::die "no timing at $load_name/$load_pin"
    }
    append text "stage $driver [format %.3f $slew] $fanout [format %.3f $length] [format %.4f $load]\
      [format %.3f [expr {$arrival - $start}]] [format %.3f $output_slew]\n"
  }
  sinope::write_file $out $text
  sinope::say "wrote $out"
}
