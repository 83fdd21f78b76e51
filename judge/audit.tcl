# Clock trunk structure audit on the routed top

set judge_label audit
source [file join [file dirname [info script]] checks.tcl]

proc record {args} {
  puts $::records [join $args " "]
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::dbu}]]
}

# Print a level spread in percent. Four decimals where two would round a
# spread over the 5% limit down to it.
proc spread_text {percent} {
  set text [format %.2f $percent]
  if {$percent > 5.0 && $text <= 5.0} {
    set text [format %.4f $percent]
  }
  return $text
}

proc master_name {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_repeater {inst} {
  return [dict exists $::repeaters [[$inst getMaster] getName]]
}

proc is_partition {inst} {
  return [expr {[lsearch -exact $::partitions [[$inst getMaster] getName]] >= 0}]
}

proc output_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Driver of a net, an instance pin or a top-level port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Connection points of a pin as boxes on layers
proc term_boxes {term} {
  set boxes {}
  if {[string match *dbBTerm* $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }
  set bbox [$term getBBox]
  set layers {}
  foreach mpin [[$term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    lappend boxes [list $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  return $boxes
}

# Decode a routed net into a graph of points joined by wires and vias
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set nodes {}
  set segments {}
  set vias {}
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous ""
      if {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set junction [$decoder getJunctionValue]
        if {[info exists points($junction)]} {
          lassign $points($junction) - x y
          set previous [list $layer $x $y]
        }
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      set node [list $layer $x $y]
      set points([$decoder getJunctionId]) $node
      dict set nodes $node 1
      if {$previous ne "" && $previous ne $node} {
        lappend segments [list $previous $node]
      }
      set previous $node
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set other [expr {$layer eq $bottom ? $top : $bottom}]
      lassign $previous - x y
      set node [list $other $x $y]
      set points([$decoder getJunctionId]) $node
      dict set nodes $node 1
      lappend vias [list $previous $node]
      set layer $other
      set previous $node
    }
  }

  # Split every segment at the points that lie on it, so that a branch
  # leaving a wire part way along is joined to it
  set edges {}
  foreach segment $segments {
    lassign $segment from to
    lassign $from layer x0 y0
    lassign $to - x1 y1
    set on [list [list 0 $from] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $to]]
    foreach node [dict keys $nodes] {
      lassign $node node_layer x y
      if {$node_layer ne $layer || $node eq $from || $node eq $to} {
        continue
      }
      if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
        lappend on [list [expr {abs($y - $y0)}] $node]
      } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
        lappend on [list [expr {abs($x - $x0)}] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d0 n0
      lassign [lindex $on $i] d1 n1
      dict lappend edges $n0 [list $n1 [expr {$d1 - $d0}]]
      dict lappend edges $n1 [list $n0 [expr {$d1 - $d0}]]
    }
  }
  foreach via $vias {
    lassign $via from to
    dict lappend edges $from [list $to 0]
    dict lappend edges $to [list $from 0]
  }
  return [list [dict keys $nodes] $edges]
}

# Wire points that touch a pin's shapes
proc touching {nodes term} {
  set found {}
  foreach box [term_boxes $term] {
    lassign $box layer x0 y0 x1 y1
    foreach node $nodes {
      lassign $node node_layer x y
      if {$node_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $node
      }
    }
  }
  return $found
}

# Routed length from driver pin to load pin along the wire, in DBU
proc routed_length {net driver load} {
  set key [$net getName]
  if {![dict exists $::graphs $key]} {
    dict set ::graphs $key [wire_graph $net]
  }
  lassign [dict get $::graphs $key] nodes edges
  set sources [touching $nodes $driver]
  set targets [touching $nodes $load]
  if {$sources eq ""} {
    fail "wire of net $key does not reach driver pin [$driver getName]"
  }
  if {$targets eq ""} {
    fail "wire of net $key does not reach load pin [$load getName]"
  }
  set distance {}
  foreach node $sources {
    dict set distance $node 0
  }
  set open $sources
  set done {}
  while {$open ne ""} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {[lsearch -exact $targets $best] >= 0} {
      return [dict get $distance $best]
    }
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      set candidate [expr {[dict get $distance $best] + $length}]
      if {[dict exists $done $next]} {
        continue
      }
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $candidate
      }
    }
  }
  fail "wire of net $key does not join [$driver getName] to [$load getName]"
}

set design [require_env JUDGE_DESIGN]
set final [require_env JUDGE_FINAL]
set partitions [require_env JUDGE_PARTITIONS]
set sdc_files [require_env JUDGE_SDCS]
set out [require_env JUDGE_OUT]
file mkdir $out
set records [open $out/audit.txt w]
set start [clock seconds]

record "# Generated by judge/audit.tcl"
record judge-audit 1
record design $design

# Read the routed top with the slow corner's cells
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty [require_file $lib_dir/asap7sc7p5t_[format $group $vt]]
  }
}
read_db [require_file $final/top.odb]
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "top.odb holds [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]
set graphs {}

# Classify the library cells
set repeaters {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    dict set repeaters [get_name $cell] 1
  }
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Find every clock source in every mode
set sources {}
foreach file $sdc_files {
  set mode [lindex [split [file tail $file] .] end-1]
  read_sdc -mode $mode [require_file $file]
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend sources [get_full_name $source] "$mode:[get_name $clock]"
    }
  }
}
if {[dict size $sources] == 0} {
  fail "no clock source found in $sdc_files"
}

# Trace each source forward through the mux to the partition clock ports
proc source_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $bterm [$bterm getNet]]
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    fail "clock source $name is neither a port nor a pin of the top"
  }
  return [list $iterm [$iterm getNet]]
}

set clock_ports {}
dict for {source clocks} $sources {
  lassign [source_net $source] term net
  set stack [list $net]
  set seen {}
  while {$stack ne ""} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_partition $inst]} {
        dict lappend clock_ports [$iterm getName] $source
      } elseif {![dict exists $registers [$inst getName]]} {
        foreach output [output_iterms $inst] {
          lappend stack [$output getNet]
        }
      }
    }
  }
}
if {[dict size $clock_ports] == 0} {
  fail "no partition clock port is reached from the clock sources"
}

# Walk back from each port through buffers and inverters to its trunk root
set roots {}
dict for {port port_sources} $clock_ports {
  set term [$block findITerm $port]
  while {1} {
    set driver [net_driver [$term getNet]]
    if {$driver eq ""} {
      fail "net [[$term getNet] getName] to $port has no driver"
    }
    if {[string match *dbBTerm* $driver] || [dict exists $sources [$driver getName]]
        || ![is_repeater [$driver getInst]]} {
      break
    }
    set inputs [input_iterms [$driver getInst]]
    if {[llength $inputs] != 1} {
      fail "repeater [[$driver getInst] getName] has [llength $inputs] connected inputs"
    }
    set term [lindex $inputs 0]
  }
  dict lappend roots [$driver getName] $port
  dict set root_terms [$driver getName] $driver
  foreach source [lsort -unique $port_sources] {
    foreach clock [dict get $sources $source] {
      dict set root_clocks [$driver getName] $clock 1
    }
  }
}

# Audit each trunk
set all_met 1
dict for {root ports} $roots {
  set root_term [dict get $root_terms $root]
  set clocks [dict keys [dict get $root_clocks $root]]
  set label [lindex [split [lindex $clocks 0] :] 1]
  set clocks [join $clocks ,]
  if {[string match *dbBTerm* $root_term]} {
    set root_cell port
    set dont_touch [expr {[[$root_term getNet] isDoNotTouch] ? "yes" : "no"}]
  } else {
    set root_cell [master_name $root_term]
    set dont_touch [expr {[[$root_term getInst] isDoNotTouch] ? "yes" : "no"}]
  }
  record root $label $root $root_cell $clocks $dont_touch [llength $ports]

  # Build the tree below the root
  set children [dict create $root {}]
  set parent {}
  set node_cell [dict create $root $root_cell]
  set node_term [dict create $root $root_term]
  set input_term {}
  set stack [list $root]
  while {$stack ne ""} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [[dict get $node_term $node] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [output_iterms $inst]
      if {[is_repeater $inst] && [llength $outputs] == 1} {
        set child [[lindex $outputs 0] getName]
        dict set node_cell $child [[$inst getMaster] getName]
        dict set node_term $child [lindex $outputs 0]
        lappend stack $child
      } else {
        set child [$iterm getName]
        dict set node_cell $child [expr {[is_partition $inst] ? "port" : "tap"}]
        dict set node_term $child $iterm
      }
      dict set input_term $child $iterm
      dict lappend children $node $child
      dict set parent $child $node
    }
  }

  # Split each port's path into shared levels and the final stage
  set levels_seen {}
  set level_nodes {}
  set path_levels {}
  foreach port $ports {
    if {![dict exists $parent $port]} {
      fail "port $port is not below root $root"
    }
    set path {}
    set node [dict get $parent $port]
    while {$node ne $root} {
      set path [linsert $path 0 $node]
      set node [dict get $parent $node]
    }
    set final {}
    while {$path ne "" && [llength [dict get $children [lindex $path end]]] == 1} {
      set final [linsert $final 0 [lindex $path end]]
      set path [lrange $path 0 end-1]
    }
    set cells {}
    set index 0
    foreach node $path {
      incr index
      lappend cells [dict get $node_cell $node]
      dict set level_nodes $index $node 1
    }
    set final_cells {}
    foreach node $final {
      lappend final_cells [dict get $node_cell $node]
    }
    dict set path_levels $port [llength $path]
    dict set levels_seen [llength $path] 1
    record path $label $port [llength $path] [expr {$cells eq "" ? "-" : [join $cells ,]}] \
      [expr {$final_cells eq "" ? "-" : [join $final_cells ,]}]
  }

  # Count the ports and other loads below every node
  set ports_below {}
  set taps_below {}
  dict for {node cell} $node_cell {
    if {$cell eq "port"} {
      set count ports_below
    } elseif {$cell eq "tap"} {
      set count taps_below
    } else {
      continue
    }
    while {[dict exists $parent $node]} {
      set node [dict get $parent $node]
      dict incr $count $node
    }
  }

  # Compare cells and routed branch lengths level by level, counting a
  # repeater that drives nothing (a pseudo-sink) in the level of its parent.
  # The wires that the last shared level drives form one more level, whose
  # loads are the first cells of the final stages or the ports themselves.
  set depth [lindex [lsort -integer [dict keys $levels_seen]] end]
  set same_depth [expr {[dict size $levels_seen] == 1}]
  set same_cells 1
  set worst_spread 0.0
  set parents_above [list $root]
  for {set index 1} {$index <= $depth + 1} {incr index} {
    set last [expr {$index == $depth + 1}]
    set shared {}
    if {!$last} {
      set shared [dict get $level_nodes $index]
    }
    set nodes {}
    set branches {}
    foreach above $parents_above {
      foreach child [dict get $children $above] {
        set cell [dict get $node_cell $child]
        set idle [expr {![dict exists $ports_below $child] && ![dict exists $taps_below $child]}]
        if {$cell eq "tap" || (!$last && $cell eq "port")} {
          continue
        }
        if {[dict exists $shared $child] || $idle || ($last && ($cell eq "port" || [dict exists $ports_below $child]))} {
          lappend nodes $child
          lappend branches [list $above $child]
        }
      }
    }
    set nodes [lsort -unique $nodes]
    set cells {}
    foreach node $nodes {
      dict set cells [dict get $node_cell $node] 1
    }
    if {!$last && [dict size $cells] != 1} {
      set same_cells 0
    }
    set lengths {}
    set branch_lengths {}
    foreach branch $branches {
      lassign $branch above child
      set net [[dict get $node_term $above] getNet]
      set length [routed_length $net [dict get $node_term $above] [dict get $input_term $child]]
      lappend lengths $length
      lappend branch_lengths $length
      record branch $label $index [$net getName] $above [[dict get $input_term $child] getName] [um $length]
    }
    set lengths [lsort -integer $lengths]
    set shortest [lindex $lengths 0]
    set longest [lindex $lengths end]
    if {$shortest eq ""} {
      set spread "-"
    } elseif {$shortest == 0} {
      set spread [expr {$longest == 0 ? "0.00" : "inf"}]
      if {$longest != 0} {
        set worst_spread inf
      }
    } else {
      set exact [expr {100.0 * ($longest - $shortest) / $shortest}]
      set spread [spread_text $exact]
      if {$worst_spread ne "inf" && $exact > $worst_spread} {
        set worst_spread $exact
      }
    }
    record level $label $index [join [dict keys $cells] ,] [llength $branches] \
      [expr {$shortest eq "" ? "-" : [um $shortest]}] [expr {$longest eq "" ? "-" : [um $longest]}] $spread

    # Split the level by driver, because each driver's pin brings its own
    # access point and that offset is shared by all of its branches
    set by_driver [dict create]
    foreach branch $branches length $branch_lengths {
      dict lappend by_driver [lindex $branch 0] $length
    }
    if {[dict size $by_driver] > 1 && $shortest ne "" && $shortest > 0} {
      set within 0.0
      set means {}
      dict for {driver own} $by_driver {
        set own [lsort -integer $own]
        if {[lindex $own 0] > 0} {
          set within [expr {max($within, 100.0 * ([lindex $own end] - [lindex $own 0]) / [lindex $own 0])}]
        }
        lappend means [expr {[tcl::mathop::+ {*}$own] / double([llength $own])}]
      }
      set means [lsort -real $means]
      set between [expr {[lindex $means end] - [lindex $means 0]}]
      record drivers $label $index [dict size $by_driver] [format %.2f $within] \
        [format %.3f [expr {$between / $::dbu}]] [format %.2f [expr {100.0 * $between / $shortest}]]
    }
    set parents_above $nodes
  }

  # Measure the final stage of each port from the last shared level
  foreach port $ports {
    set node $port
    set total 0
    while {1} {
      set above [dict get $parent $node]
      set net [[dict get $node_term $above] getNet]
      incr total [routed_length $net [dict get $node_term $above] [dict get $input_term $node]]
      if {$above eq $root || [llength [dict get $children $above]] > 1} {
        break
      }
      set node $above
    }
    record final $label $port [um $total]
  }

  set structure [expr {$same_depth && $same_cells ? "met" : "missed"}]
  set spread_verdict [expr {$worst_spread ne "inf" && $worst_spread <= 5.0 ? "met" : "missed"}]
  if {$structure eq "missed" || $spread_verdict eq "missed"} {
    set all_met 0
  }
  record structure $label [llength $ports] [expr {$same_depth ? $depth : "-"}] \
    [expr {$same_depth ? "yes" : "no"}] [expr {$same_cells ? "yes" : "no"}] $structure
  if {$worst_spread ne "inf"} {
    set worst_spread [spread_text $worst_spread]
  }
  record spread $label $worst_spread $spread_verdict
}

record audit [expr {$all_met ? "met" : "missed"}]
record runtime [expr {[clock seconds] - $start}]
record end
close $records

# Print the readable summary
set stream [open $out/audit.txt]
foreach line [split [read $stream] \n] {
  switch -- [lindex $line 0] {
    root { puts "Clock [lindex $line 1]: root [lindex $line 2] ([lindex $line 3]), clocks [lindex $line 4], dont-touch [lindex $line 5], [lindex $line 6] ports" }
    level { puts "  level [lindex $line 2]: [lindex $line 3], [lindex $line 4] branches, [lindex $line 5] to [lindex $line 6] um, spread [lindex $line 7]%" }
    drivers { puts "    [lindex $line 3] drivers: spread within one driver up to [lindex $line 4]%, driver means [lindex $line 5] um ([lindex $line 6]%) apart" }
    structure { puts "  structure: [lindex $line 3] shared levels, same depth [lindex $line 4], same cells [lindex $line 5]: [lindex $line 6]" }
    spread { puts "  worst level spread [lindex $line 2]%: [lindex $line 3]" }
  }
}
close $stream
