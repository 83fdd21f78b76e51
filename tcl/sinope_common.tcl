# sinope shared procedures

namespace eval sinope {
  variable step ""
  variable faults {}
  variable options {}
  variable config_keys {
    db corners modes cells layers ndr prefix slew_limit work gcell partition_spef
    rcx_rules layer_rc
  }
  variable config_patterns {liberty,* sdc,* spef,* internal_skew,*,* latency_ceiling,*,*}
  variable orient_to_def {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
}

# Progress and faults

proc sinope::start {name} {
  variable step
  variable options
  set step $name
  if {[info exists ::env(SINOPE_OPTIONS)]} {
    set options $::env(SINOPE_OPTIONS)
  }
  if {[catch {dict size $options}]} {
    puts "sinope error: bad SINOPE_OPTIONS"
    exit 1
  }
}

proc sinope::say {message} {
  variable step
  puts "sinope $step: $message"
  flush stdout
}

proc sinope::fault {message} {
  variable faults
  lappend faults $message
}

proc sinope::faults_so_far {} {
  variable faults
  return [llength $faults]
}

# Prints every fault collected so far and ends the process, writing nothing.
proc sinope::stop_on_faults {} {
  variable faults
  if {[llength $faults] == 0} {
    return
  }
  foreach message $faults {
    puts "sinope error: $message"
  }
  flush stdout
  exit 1
}

proc sinope::die {message} {
  fault $message
  stop_on_faults
}

# Runs a step body and turns any uncaught error into one fault line.
proc sinope::run {body} {
  if {[catch {uplevel 1 $body} message options]} {
    if {[dict get $options -code] == 1} {
      set first [lindex [split $message \n] 0]
      fault "$first"
      stop_on_faults
    }
  }
  stop_on_faults
}

proc sinope::option {name {default "\x00"}} {
  variable options
  if {[dict exists $options $name]} {
    return [dict get $options $name]
  }
  if {$default eq "\x00"} {
    die "missing option -$name"
  }
  return $default
}

# Configuration

# Reads the configuration in a safe interpreter into ::config and checks
# the keys that the step needs.
proc sinope::load_config {path required} {
  variable config_keys
  variable config_patterns
  if {![file readable $path]} {
    die "cannot read configuration $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set child [interp create -safe]
  if {[catch {$child eval $text} message]} {
    interp delete $child
    die "$path: $message"
  }
  if {![$child eval {array exists sinope}]} {
    interp delete $child
    die "$path: no sinope(...) settings"
  }
  array set ::config [$child eval {array get sinope}]
  interp delete $child

  foreach key [lsort [array names ::config]] {
    set known [expr {$key in $config_keys}]
    foreach pattern $config_patterns {
      if {[string match $pattern $key]} { set known 1 }
    }
    if {!$known} {
      fault "$path: unknown key sinope($key)"
    }
  }
  foreach key $required {
    switch -glob $key {
      liberty,* {
        foreach corner [config_list corners] {
          check_files $path liberty,$corner "Liberty of corner $corner"
        }
      }
      sdc,* {
        foreach mode [config_list modes] {
          check_files $path sdc,$mode "SDC of mode $mode"
        }
      }
      spef,* {
        foreach corner [config_list corners] {
          check_files $path spef,$corner "SPEF of corner $corner"
        }
      }
      default {
        if {![info exists ::config($key)] || [string trim $::config($key)] eq ""} {
          fault "$path: missing sinope($key)"
        }
      }
    }
  }
  stop_on_faults

  # check the values
  if {"corners" in $required && [llength $::config(corners)] != 2} {
    fault "$path: sinope(corners) must name two corners, slow first"
  }
  if {"layers" in $required && [llength $::config(layers)] != 2} {
    fault "$path: sinope(layers) must name a horizontal and a vertical layer"
  }
  if {"slew_limit" in $required && ![is_positive $::config(slew_limit)]} {
    fault "$path: sinope(slew_limit) is not a positive number"
  }
  foreach key [array names ::config internal_skew,*] {
    if {![string is double -strict $::config($key)] || $::config($key) < 0} {
      fault "$path: sinope($key) is not a number of ps at least 0"
    }
    if {"corners" in $required && [lindex [split $key ,] end] ni $::config(corners)} {
      fault "$path: sinope($key) names no corner of sinope(corners)"
    }
  }
  if {[info exists ::config(gcell)] && ![is_positive $::config(gcell)]} {
    fault "$path: sinope(gcell) is not a positive number"
  }
  if {"prefix" in $required && ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $::config(prefix)]} {
    fault "$path: sinope(prefix) must be a plain name"
  }
  if {"db" in $required && ![file readable $::config(db)]} {
    fault "$path: cannot read database $::config(db)"
  }
  if {"partition_spef" in $required} {
    if {[llength $::config(partition_spef)] % 2 != 0} {
      fault "$path: sinope(partition_spef) must hold instance and file pairs"
    }
    foreach {instance spef} $::config(partition_spef) {
      if {![file readable $spef]} {
        fault "$path: cannot read SPEF $spef of instance $instance"
      }
    }
  }
  stop_on_faults
}

proc sinope::config_list {key} {
  if {![info exists ::config($key)]} {
    return {}
  }
  return $::config($key)
}

proc sinope::check_files {path key what} {
  if {![info exists ::config($key)] || [llength $::config($key)] == 0} {
    fault "$path: missing sinope($key), the $what"
    return
  }
  foreach file $::config($key) {
    if {![file readable $file]} {
      fault "$path: cannot read $file, the $what"
    }
  }
}

proc sinope::is_number {text} {
  return [expr {[string is double -strict $text] && ![string match -nocase *n* $text]}]
}

proc sinope::is_positive {text} {
  return [expr {[is_number $text] && $text > 0}]
}

# Design

proc sinope::read_design {path} {
  say "reading $path"
  read_db $path
  set ::block [ord::get_db_block]
  if {$::block eq "NULL"} {
    die "$path holds no design"
  }
  set ::tech [ord::get_db_tech]
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc sinope::read_corner {corner} {
  say "reading the Liberty of corner $corner"
  foreach file $::config(liberty,$corner) {
    read_liberty $file
  }
  set_cmd_units -time ps -capacitance fF -distance um
}

proc sinope::to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc sinope::um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc sinope::def_orient {orient} {
  variable orient_to_def
  return [dict get $orient_to_def $orient]
}

proc sinope::db_orient {def} {
  variable orient_to_def
  foreach {db name} $orient_to_def {
    if {$name eq $def} { return $db }
  }
  return ""
}

proc sinope::is_own {name} {
  return [string match "$::config(prefix)*" $name]
}

proc sinope::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pin of an instance on a net; "-" stands for the net's driver
proc sinope::pin_on_net {net inst_name direction} {
  foreach iterm [$net getITerms] {
    set name [sinope::pin_name $iterm]
    if {$inst_name eq "-"} {
      if {[$iterm isOutputSignal]} { return $name }
    } elseif {[[$iterm getInst] getName] eq $inst_name} {
      if {$direction eq "output" && [$iterm isOutputSignal]} { return $name }
      if {$direction eq "input" && [$iterm isInputSignal]} { return $name }
    }
  }
  if {$inst_name eq "-"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} { return [$bterm getName] }
    }
  }
  return ""
}

# Splits instance/pin at the last slash, since flat instance names may
# hold slashes of their own
proc sinope::split_pin {name} {
  set at [string last / $name]
  return [list [string range $name 0 [expr {$at - 1}]] [string range $name [expr {$at + 1}] end]]
}

# Writes text to a file through a temporary name, so that a reader never
# sees a half-written file.
proc sinope::write_file {path text} {
  file mkdir [file dirname $path]
  set temporary $path.tmp[pid]
  set channel [open $temporary w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $temporary $path
}

proc sinope::write_db_atomic {path} {
  file mkdir [file dirname $path]
  set temporary $path.tmp[pid].odb
  write_db $temporary
  file rename -force $temporary $path
}

# Port paths

# Data inputs (an input delay and no clock source) and data outputs
proc sinope::data_ports {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach input [all_inputs] {
    if {[get_full_name $input] ni $sources} {
      lappend inputs $input
    }
  }
  return [list $inputs [all_outputs]]
}

# Latest arrival at a partition clock port that its instance's port paths
# allow, and the chip port of the path that sets it; empty without such a
# path. The slack s is the least of the hold slacks from the data inputs into
# the instance and the setup slacks from it to the data outputs, and every ps
# of arrival costs k ps of them, k being the port's late arrival over its mean.
proc sinope::port_ceiling {port data} {
  lassign $data inputs outputs
  set pin [get_pins -quiet $port]
  if {$pin eq ""} {
    return {}
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![is_number $early] || ![is_number $late] || $early + $late <= 0} {
    return {}
  }
  set mean [expr {($early + $late) / 2.0}]
  set ratio [expr {$late / $mean}]
  lassign [split_pin $port] inst_name
  set pins [get_pins -quiet $inst_name/*]
  set checks {}
  if {[llength $inputs] > 0} {
    lappend checks [list -from $inputs -to $pins -path_delay min startpoint]
  }
  if {[llength $outputs] > 0} {
    lappend checks [list -from $pins -to $outputs -path_delay max endpoint]
  }
  set least ""
  set chip_port ""
  foreach check $checks {
    foreach path [find_timing_paths {*}[lrange $check 0 end-1] -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      if {![is_number $slack]} { continue }
      if {$least eq "" || $slack < $least} {
        set least $slack
        set chip_port [get_full_name [get_property $path [lindex $check end]]]
      }
    }
  }
  if {$least eq ""} {
    return {}
  }
  return [list [expr {$mean + $least / $ratio}] [string map {{ } _} $chip_port]]
}

# Record files

# Field types: s name, n number, u non-negative number, p positive number,
# i integer, o orientation, r the rest of the line (one or more fields).
proc sinope::read_records {path format shapes {version 1}} {
  set records {}
  if {![file readable $path]} {
    fault "$path:0: cannot open file"
    return $records
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set number 0
  set seen_format 0
  foreach text $lines {
    incr number
    set hash [string first # $text]
    if {$hash >= 0} {
      set text [string range $text 0 [expr {$hash - 1}]]
    }
    set fields [regexp -all -inline {[^ \t\r]+} $text]
    if {[llength $fields] == 0} {
      continue
    }
    set keyword [lindex $fields 0]
    set fields [lrange $fields 1 end]
    if {!$seen_format} {
      set seen_format 1
      if {$keyword ne $format} {
        fault "$path:$number: expected format line '$format $version', found '$keyword'"
        return {}
      }
      if {$fields ne $version} {
        fault "$path:$number: unsupported version '$fields' of $format, this sinope reads version $version only"
        return {}
      }
      continue
    }
    if {![dict exists $shapes $keyword]} {
      fault "$path:$number: unknown keyword '$keyword'"
      continue
    }
    set types [dict get $shapes $keyword]
    set rest [expr {[lindex $types end] eq "r"}]
    if {$rest} {
      if {[llength $fields] < [llength $types]} {
        fault "$path:$number: missing field in $keyword: [llength $fields] of at least [llength $types]"
        continue
      }
      set fields [concat [lrange $fields 0 [expr {[llength $types] - 2}]] \
                      [list [join [lrange $fields [expr {[llength $types] - 1}] end]]]]
    } elseif {[llength $fields] < [llength $types]} {
      fault "$path:$number: missing field in $keyword: [llength $fields] of [llength $types]"
      continue
    } elseif {[llength $fields] > [llength $types]} {
      fault "$path:$number: extra field in $keyword: [llength $fields] for [llength $types]"
      continue
    }
    set good 1
    foreach type $types value $fields index [lsearch -all $types *] {
      set position [expr {$index + 1}]
      switch $type {
        n { set ok [is_number $value] }
        u { set ok [expr {[is_number $value] && $value >= 0}] }
        p { set ok [is_positive $value] }
        i { set ok [string is integer -strict $value] }
        o { set ok [expr {[db_orient $value] ne ""}] }
        default { set ok 1 }
      }
      if {!$ok} {
        fault "$path:$number: bad value '$value' in field $position of $keyword"
        set good 0
      }
    }
    if {$good} {
      lappend records [list $number $keyword $fields]
    }
  }
  if {!$seen_format} {
    fault "$path:0: empty file, expected '$format $version'"
  }
  return $records
}

proc sinope::read_changes {path} {
  set shapes {
    design s add_inst {s s n n o} move_inst {s n n o} swap_master {s s}
    remove_inst s add_net s remove_net s connect {s s s} disconnect {s s}
    set_ndr {s s} add_guide {s s n n n n} remove_guides s
  }
  set records [read_records $path sinope-changes $shapes]
  set changes {}
  set design ""
  foreach record $records {
    lassign $record line keyword fields
    if {$keyword eq "design"} {
      if {$design ne ""} {
        fault "$path:$line: second design record"
      } elseif {[llength $changes] > 0} {
        fault "$path:$line: design record after the first change"
      }
      set design [lindex $fields 0]
      continue
    }
    if {$design eq ""} {
      fault "$path:$line: change before the design record"
    }
    lappend changes $record
  }
  if {$design eq "" && [llength $records] > 0} {
    fault "$path: missing design record"
  }
  return [list $design $changes]
}

proc sinope::read_plan {path} {
  set shapes {
    target {s s n} level {s i s s u i} node {s s i s n n o s}
    branch {s i s s s u} segment {s s n n n n} predict {s s s s n u n}
    unbalanced {s s s r} ceiling {s s n s s}
  }
  return [read_records $path sinope-plan $shapes 2]
}

proc sinope::read_problem {path} {
  set shapes {
    design s die {n n n n} core {n n n n} rows {p p n n} gcell p corner s mode s
    obstacle {s s n n n n} strap {s n n n n} clock {s s s n n} root_arrival {s s s n u}
    root_probe {s s s s p n u} sink {s s s s n n s o s} sink_arc {s s s n n u} sink_skew {s s s u}
    tap {s s s n n u s} dont_touch s port_ceiling {s s s s n s} latency_ceiling {s s p}
  }
  return [read_records $path sinope-problem $shapes 2]
}

proc sinope::read_measurements {path} {
  set shapes {measure {s s s s n u} routed {s s s u} port_ceiling {s s s s n s}}
  return [read_records $path sinope-measure $shapes 2]
}

# Liberty scanning for the clock-tree path arcs of partition abstracts

proc sinope::liberty_text {path} {
  variable liberty_cache
  if {[info exists liberty_cache($path)]} {
    return $liberty_cache($path)
  }
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  set data [encoding convertfrom utf-8 $data]
  set liberty_cache($path) $data
  return $data
}

# Index of the brace that closes the group opened at open_index
proc sinope::group_end {text open_index} {
  set depth 0
  set position $open_index
  while {[regexp -indices -start $position {[{}]} $text match]} {
    set at [lindex $match 0]
    if {[string index $text $at] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return $at
      }
    }
    set position [expr {$at + 1}]
  }
  return -1
}

proc sinope::line_of {text index} {
  return [expr {[regexp -all "\n" [string range $text 0 $index]] + 1}]
}

# Finds the group "kind (name) {" at or after start; returns the indices of
# its braces, or an empty list.
proc sinope::find_group {text kind name start end} {
  set quoted [regsub -all {[][\\.*+?^$(){}|]} $name {\\&}]
  set pattern "(?:^|\[^A-Za-z0-9_\])$kind\\s*\\(\\s*\"?$quoted\"?\\s*\\)\\s*\\\{"
  if {![regexp -indices -start $start $pattern $text match]} {
    return {}
  }
  set open [lindex $match 1]
  if {$open > $end} {
    return {}
  }
  set close [group_end $text $open]
  if {$close < 0} {
    return {}
  }
  return [list $open $close]
}

# Returns {min max} clock-tree path in ps for a cell's pin from the Liberty
# files of one corner, or a reason string in a one-element list.
proc sinope::clock_tree_arcs {files master pin} {
  foreach path $files {
    set text [liberty_text $path]
    if {[string first $master $text] < 0} {
      continue
    }
    set cell [find_group $text cell $master 0 [string length $text]]
    if {$cell eq ""} {
      continue
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?\s*([0-9.]+)\s*(fs|ps|ns|us)\s*"?} $text -> amount unit]} {
      set scale [expr {$amount * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1000000.0} $unit]}]
    }
    lassign $cell cell_open cell_close
    set group [find_group $text pin $pin $cell_open $cell_close]
    if {$group eq ""} {
      return [list "cell $master in $path has no pin $pin"]
    }
    lassign $group pin_open pin_close
    set found {}
    set position $pin_open
    while {[regexp -indices -start $position {timing\s*\(\s*\)\s*\{} $text match]} {
      set open [lindex $match 1]
      if {$open > $pin_close} {
        break
      }
      set close [group_end $text $open]
      set body [string range $text $open $close]
      set position [expr {$close + 1}]
      if {![regexp {timing_type\s*:\s*"?(min_clock_tree_path|max_clock_tree_path)"?\s*;} $body -> type]} {
        continue
      }
      set value ""
      foreach table {cell_rise cell_fall} {
        if {[regexp "$table\\s*\\(\\s*(\[A-Za-z0-9_\]*)\\s*\\)\\s*\\{(\[^\}\]*)\\}" $body -> template table_body]} {
          if {![regexp {values\s*\(\s*"([^"]*)"\s*\)} $table_body -> numbers]} {
            return [list "$path:[line_of $text $open]: $type of $master/$pin is a table with a slew axis, unsupported"]
          }
          set numbers [string map {, " "} $numbers]
          if {[llength $numbers] != 1 || ![is_number [lindex $numbers 0]]} {
            return [list "$path:[line_of $text $open]: $type of $master/$pin has no single value"]
          }
          set value [expr {[lindex $numbers 0] * $scale}]
          break
        }
      }
      if {$value eq ""} {
        return [list "$path:[line_of $text $open]: $type of $master/$pin has no cell_rise or cell_fall"]
      }
      dict set found $type $value
    }
    if {![dict exists $found min_clock_tree_path] || ![dict exists $found max_clock_tree_path]} {
      return [list "no min_clock_tree_path and max_clock_tree_path arcs on pin $pin of $master in $path"]
    }
    return [list [dict get $found min_clock_tree_path] [dict get $found max_clock_tree_path]]
  }
  return [list "cell $master is in no Liberty file of the corner"]
}

# Cell classes

# Classifies a library cell seen from one of its input pins: register,
# latch, clock_gate, buffer, inverter or logic.
proc sinope::cell_class {lib_cell pin} {
  set roles {}
  set checks 0
  set combinational 0
  foreach arc_set [$lib_cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL" || [get_name $from] ne $pin} {
      continue
    }
    set role [$arc_set role]
    lappend roles $role
    if {$role in {setup hold}} {
      incr checks
    }
    if {$role eq "combinational"} {
      incr combinational
    }
  }
  if {"Reg Clk to Q" in $roles} {
    return register
  }
  if {[lsearch -glob $roles "Latch*"] >= 0} {
    return latch
  }
  if {$combinational && $checks} {
    return clock_gate
  }
  if {[$lib_cell is_buffer]} {
    return buffer
  }
  if {[$lib_cell is_inverter]} {
    return inverter
  }
  return logic
}

proc sinope::liberty_cell {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {$cell eq ""} {
    return NULL
  }
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq ""} {
    return NULL
  }
  return $lib_cell
}

# True for a master with no signal pin (taps, fillers, end caps)
proc sinope::physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Draws a straight test wire
proc sinope::draw_wire {name layer x y length} {
  set net [odb::dbNet_create $::block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $length}] $y
  } else {
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + $length}]
  }
  $encoder end
  return $net
}

# Resistance (ohm/um) and capacitance (fF/um) of each trunk layer at minimum
# width, measured with the RCX rules on a test wire without neighbours. The
# rule's double spacing keeps other wires off the trunk, and in the channels
# the routed trunk nets measured 0.095 to 0.11 fF/um on M6, where a wire with
# a neighbour at double spacing on each side measures 0.159.
proc sinope::measure_wires {rules} {
  set die [$::block getDieArea]
  set length [sinope::to_dbu 100]
  if {[$die dx] < $length + [sinope::to_dbu 2] || [$die dy] < $length + [sinope::to_dbu 2]} {
    set length [expr {min([$die dx], [$die dy]) / 2}]
  }
  set x [expr {[$die xMin] + [sinope::to_dbu 1]}]
  set y [expr {[$die yMin] + [sinope::to_dbu 1]}]
  set wires {}
  foreach name $::config(layers) {
    set layer [$::tech findLayer $name]
    set pitch [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
    set start [expr {$y + $pitch}]
    dict set wires $name [sinope::draw_wire sinope_char_rc_$name $layer $x $start $length]
    set y [expr {$y + 4 * $pitch}]
  }
  define_process_corner -ext_model_index 0 sinope
  extract_parasitics -ext_model_file $rules
  set result {}
  set microns [expr {double($length) / $::dbu}]
  dict for {name net} $wires {
    set resistance [expr {[$net getTotalResistance] / $microns}]
    set capacitance [expr {([$net getTotalCapacitance] + [$net getTotalCouplingCap]) / $microns}]
    if {$resistance <= 0 || $capacitance <= 0} {
      error "the RCX rules gave no resistance or capacitance on $name"
    }
    dict set result $name [list $resistance $capacitance extracted]
    odb::dbNet_destroy $net
  }
  return $result
}

# set_layer_rc values of a platform's RC script
proc sinope::layer_rc_values {path} {
  set result {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
      dict set result $layer [list [expr {$resistance * 1000.0}] $capacitance layer_rc]
    }
  }
  close $channel
  return $result
}

# Wire RC of the trunk layers, per layer {ohm/um fF/um source}, from the RCX
# rules where they exist and from the platform's RC script otherwise
proc sinope::trunk_wire_rc {} {
  set rules [config_list rcx_rules]
  if {$rules eq "" && [info exists ::env(FLOW_HOME)]} {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  }
  if {$rules ne "" && [file readable $rules]} {
    say "measuring the trunk layers with $rules"
    set wires [measure_wires $rules]
  } else {
    set script [config_list layer_rc]
    if {$script eq "" && [info exists ::env(FLOW_HOME)]} {
      set script $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    }
    if {$script eq "" || ![file readable $script]} {
      die "no RCX rules and no RC script to take the trunk layers' RC from"
    }
    say "no RCX rules: taking the trunk layers' RC from $script"
    set wires [layer_rc_values $script]
  }
  foreach layer $::config(layers) {
    if {![dict exists $wires $layer]} {
      die "no RC for trunk layer $layer"
    }
  }
  return $wires
}
