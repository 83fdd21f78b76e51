# Change list checks and application

namespace eval changes {
  variable bin 10.0
}

# Model of the database as the records leave it

proc changes::model_init {} {
  variable model
  variable bins
  variable bin_size
  variable rows_at
  array unset model
  array unset bins
  array unset rows_at
  set bin_size [sinope::to_dbu $changes::bin]

  # static obstacles for cell sites
  set core [$::block getCoreArea]
  set model(core) [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[sinope::is_own $name]} {
      set box [$inst getBBox]
      set model(inst,$name) [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
      continue
    }
    if {![$inst isPlaced]} { continue }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      add_obstacle "partition or macro $name" [$inst getBBox]
    } elseif {[$inst isFixed]} {
      add_obstacle "fixed cell $name" [$inst getBBox]
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set box [$inst getBBox]
      add_box "halo of $name" [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
    add_obstacle "placement blockage [$blockage getId]" [$blockage getBBox]
  }

  # rows by their y
  foreach row [$::block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    lappend rows_at($y) [list $x $end [$row getSpacing] [$row getOrient] [$site getHeight] [$site getName]]
  }
}

proc changes::add_obstacle {what box} {
  add_box $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc changes::add_box {what x0 y0 x1 y1} {
  variable bins
  variable bin_size
  for {set column [expr {$x0 / $bin_size}]} {$column <= ($x1 - 1) / $bin_size} {incr column} {
    for {set row [expr {$y0 / $bin_size}]} {$row <= ($y1 - 1) / $bin_size} {incr row} {
      lappend bins($column,$row) [list $what $x0 $y0 $x1 $y1]
    }
  }
}

proc changes::overlaps {a0 b0 a1 b1 c0 d0 c1 d1} {
  return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

proc changes::inst_exists {name} {
  variable model
  if {[info exists model(inst,$name)]} {
    return [expr {$model(inst,$name) ne "removed"}]
  }
  return [expr {[$::block findInst $name] ne "NULL"}]
}

proc changes::inst_master {name} {
  variable model
  if {[info exists model(inst,$name)]} {
    return [lindex $model(inst,$name) 0]
  }
  return [[[$::block findInst $name] getMaster] getName]
}

proc changes::net_exists {name} {
  variable model
  if {[info exists model(net,$name)]} {
    return [expr {$model(net,$name) ne "removed"}]
  }
  return [expr {[$::block findNet $name] ne "NULL"}]
}

proc changes::net_pins {name} {
  variable model
  if {![info exists model(pins,$name)]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set model(pins,$name) 0
    } else {
      set count [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} { incr count }
      }
      set model(pins,$name) $count
    }
  }
  return $model(pins,$name)
}

proc changes::pin_net {inst pin} {
  variable model
  if {[info exists model(conn,$inst/$pin)]} {
    return $model(conn,$inst/$pin)
  }
  set db_inst [$::block findInst $inst]
  if {$db_inst eq "NULL"} {
    return ""
  }
  set iterm [$db_inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc changes::is_dont_touch {net} {
  if {[sinope::is_own $net]} {
    return 0
  }
  set db_net [$::block findNet $net]
  return [expr {$db_net ne "NULL" && [$db_net isDoNotTouch]}]
}

proc changes::signal_pins {master_name} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Reason why a cell cannot sit at x y (dbu, lower left), or empty
proc changes::site_problem {master_name x y orient exclude} {
  variable model
  variable bins
  variable bin_size
  variable rows_at
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[string match *R90 $orient] || $orient eq "R270"} {
    return "orientation [sinope::def_orient $orient] turns a row cell"
  }
  set x1 [expr {$x + $width}]
  set y1 [expr {$y + $height}]

  # row grid
  if {![info exists rows_at($y)]} {
    return "y [sinope::um $y] is not on a row"
  }
  set row ""
  foreach candidate $rows_at($y) {
    lassign $candidate row_x row_end step row_orient row_height site_name
    if {$x >= $row_x && $x1 <= $row_end} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    return "x [sinope::um $x] to [sinope::um $x1] is outside the rows at y [sinope::um $y]"
  }
  lassign $row row_x row_end step row_orient row_height site_name
  if {($x - $row_x) % $step != 0} {
    return "x [sinope::um $x] is off the site grid of the row"
  }
  if {$height != $row_height} {
    return "master $master_name is not one row high"
  }
  set allowed [expr {$row_orient eq "R0" ? {R0 MY} : {MX R180}}]
  if {$orient ni $allowed} {
    return "orientation [sinope::def_orient $orient] does not fit the row orientation [sinope::def_orient $row_orient]"
  }

  # core
  lassign $model(core) c0 d0 c1 d1
  if {$x < $c0 || $y < $d0 || $x1 > $c1 || $y1 > $d1} {
    return "the cell leaves the core"
  }

  # obstacles and earlier cells
  for {set column [expr {$x / $bin_size}]} {$column <= ($x1 - 1) / $bin_size} {incr column} {
    for {set row_index [expr {$y / $bin_size}]} {$row_index <= ($y1 - 1) / $bin_size} {incr row_index} {
      if {![info exists bins($column,$row_index)]} { continue }
      foreach obstacle $bins($column,$row_index) {
        lassign $obstacle what a0 b0 a1 b1
        if {[overlaps $x $y $x1 $y1 $a0 $b0 $a1 $b1]} {
          return "the cell overlaps the $what"
        }
      }
    }
  }
  foreach key [array names model inst,*] {
    set other [string range $key 5 end]
    if {$other eq $exclude || $model($key) eq "removed"} { continue }
    lassign $model($key) other_master a0 b0
    set other_db [[ord::get_db] findMaster $other_master]
    if {[overlaps $x $y $x1 $y1 $a0 $b0 [expr {$a0 + [$other_db getWidth]}] [expr {$b0 + [$other_db getHeight]}]]} {
      return "the cell overlaps $other"
    }
  }
  return ""
}

# Checks every record in order; returns the number of failed records.
proc changes::check {path records} {
  variable model
  set failed 0
  set prefix $::config(prefix)
  foreach record $records {
    lassign $record line keyword fields
    set problem ""
    switch $keyword {
      add_inst {
        lassign $fields name master x y orient
        set orient [sinope::db_orient $orient]
        if {![sinope::is_own $name]} {
          set problem "name $name lacks the prefix $prefix"
        } elseif {[inst_exists $name]} {
          set problem "instance $name exists"
        } elseif {[[ord::get_db] findMaster $master] eq "NULL"} {
          set problem "master $master is not in the libraries"
        } elseif {$master ni $::config(cells)} {
          set problem "master $master is not a listed trunk cell"
        } else {
          set problem [site_problem $master [sinope::to_dbu $x] [sinope::to_dbu $y] $orient $name]
        }
        if {$problem eq ""} {
          set model(inst,$name) [list $master [sinope::to_dbu $x] [sinope::to_dbu $y] $orient]
        }
      }
      move_inst {
        lassign $fields name x y orient
        set orient [sinope::db_orient $orient]
        if {![sinope::is_own $name] || ![inst_exists $name]} {
          set problem "$name is not an instance of the tool's own"
        } else {
          set master [inst_master $name]
          set problem [site_problem $master [sinope::to_dbu $x] [sinope::to_dbu $y] $orient $name]
          if {$problem eq ""} {
            set model(inst,$name) [list $master [sinope::to_dbu $x] [sinope::to_dbu $y] $orient]
          }
        }
      }
      swap_master {
        lassign $fields name master
        set new [[ord::get_db] findMaster $master]
        if {![sinope::is_own $name] || ![inst_exists $name]} {
          set problem "$name is not an instance of the tool's own"
        } elseif {$new eq "NULL"} {
          set problem "master $master is not in the libraries"
        } elseif {$master ni $::config(cells)} {
          set problem "master $master is not a listed trunk cell"
        } else {
          set old [[ord::get_db] findMaster [inst_master $name]]
          lassign $model(inst,$name) old_master x y orient
          if {[$old getHeight] != [$new getHeight] || [[$old getSite] getName] ne [[$new getSite] getName]} {
            set problem "master $master has another footprint class than [$old getName]"
          } elseif {[lsort [signal_pins $master]] ne [lsort [signal_pins [$old getName]]]} {
            set problem "master $master has other pins than [$old getName]"
          } else {
            set problem [site_problem $master $x $y $orient $name]
          }
          if {$problem eq ""} {
            set model(inst,$name) [list $master $x $y $orient]
          }
        }
      }
      remove_inst {
        set name [lindex $fields 0]
        if {![sinope::is_own $name] || ![inst_exists $name]} {
          set problem "$name is not an instance of the tool's own"
        } else {
          foreach pin [signal_pins [inst_master $name]] {
            if {[pin_net $name $pin] ne ""} {
              set problem "pin $name/$pin is still on net [pin_net $name $pin]"
              break
            }
          }
          if {$problem eq ""} {
            set model(inst,$name) removed
          }
        }
      }
      add_net {
        set name [lindex $fields 0]
        if {![sinope::is_own $name]} {
          set problem "name $name lacks the prefix $prefix"
        } elseif {[net_exists $name]} {
          set problem "net $name exists"
        } else {
          set model(net,$name) added
          set model(pins,$name) 0
        }
      }
      remove_net {
        set name [lindex $fields 0]
        if {![sinope::is_own $name] || ![net_exists $name]} {
          set problem "$name is not a net of the tool's own"
        } elseif {[net_pins $name] > 0} {
          set problem "net $name still has [net_pins $name] pins"
        } else {
          set model(net,$name) removed
        }
      }
      connect {
        lassign $fields net inst pin
        if {![net_exists $net]} {
          set problem "net $net does not exist"
        } elseif {![inst_exists $inst]} {
          set problem "instance $inst does not exist"
        } elseif {$pin ni [signal_pins [inst_master $inst]]} {
          set problem "[inst_master $inst] has no signal pin $pin"
        } elseif {[pin_net $inst $pin] ne ""} {
          set problem "pin $inst/$pin is already on net [pin_net $inst $pin]"
        } elseif {[is_dont_touch $net]} {
          set problem "net $net is dont-touch"
        } else {
          net_pins $net
          incr model(pins,$net)
          set model(conn,$inst/$pin) $net
        }
      }
      disconnect {
        lassign $fields inst pin
        if {![inst_exists $inst]} {
          set problem "instance $inst does not exist"
        } elseif {$pin ni [signal_pins [inst_master $inst]]} {
          set problem "[inst_master $inst] has no signal pin $pin"
        } else {
          set net [pin_net $inst $pin]
          if {$net eq ""} {
            set problem "pin $inst/$pin is on no net"
          } elseif {[is_dont_touch $net]} {
            set problem "pin $inst/$pin is on the dont-touch net $net"
          } else {
            net_pins $net
            incr model(pins,$net) -1
            set model(conn,$inst/$pin) ""
          }
        }
      }
      set_ndr {
        lassign $fields net rule
        if {![sinope::is_own $net] || ![net_exists $net]} {
          set problem "$net is not a net of the tool's own"
        } elseif {$rule ne $::config(ndr)} {
          set problem "rule $rule is not the trunk rule $::config(ndr)"
        }
      }
      add_guide - remove_guides {
        continue
      }
    }
    if {$problem ne ""} {
      sinope::fault "$path:$line: $keyword [join $fields]: $problem"
      incr failed
    }
  }
  return $failed
}

# Applies the records; the caller holds the journal open.
proc changes::apply {path records} {
  set db [ord::get_db]
  set rules {}
  set count 0
  set fail_after -1
  if {[info exists ::env(SINOPE_TEST_FAIL_AFTER)]} {
    set fail_after $::env(SINOPE_TEST_FAIL_AFTER)
  }
  foreach record $records {
    lassign $record line keyword fields
    if {$count == $fail_after} {
      error "$path:$line: failure injected by SINOPE_TEST_FAIL_AFTER"
    }
    switch $keyword {
      add_inst {
        lassign $fields name master x y orient
        set inst [odb::dbInst_create $::block [$db findMaster $master] $name]
        $inst setOrient [sinope::db_orient $orient]
        $inst setLocation [sinope::to_dbu $x] [sinope::to_dbu $y]
        $inst setPlacementStatus FIRM
      }
      move_inst {
        lassign $fields name x y orient
        set inst [$::block findInst $name]
        $inst setPlacementStatus PLACED
        $inst setOrient [sinope::db_orient $orient]
        $inst setLocation [sinope::to_dbu $x] [sinope::to_dbu $y]
        $inst setPlacementStatus FIRM
      }
      swap_master {
        lassign $fields name master
        [$::block findInst $name] swapMaster [$db findMaster $master]
      }
      remove_inst {
        odb::dbInst_destroy [$::block findInst [lindex $fields 0]]
      }
      add_net {
        set net [odb::dbNet_create $::block [lindex $fields 0]]
        $net setSigType CLOCK
      }
      remove_net {
        # a net that a later list removes takes no trunk rule
        set name [lindex $fields 0]
        odb::dbNet_destroy [$::block findNet $name]
        set rules [lsearch -all -inline -not -exact $rules $name]
      }
      connect {
        lassign $fields net inst pin
        [[$::block findInst $inst] findITerm $pin] connect [$::block findNet $net]
      }
      disconnect {
        lassign $fields inst pin
        [[$::block findInst $inst] findITerm $pin] disconnect
      }
      set_ndr {
        if {[lindex $fields 0] ni $rules} {
          lappend rules [lindex $fields 0]
        }
      }
      default {
        continue
      }
    }
    incr count
  }
  return $rules
}

# The trunk rule: minimum width on every routing layer, double spacing on
# the trunk layers (a double-width wire is illegal on these layers).
proc changes::trunk_rule {} {
  set name $::config(ndr)
  set rule [$::block findNonDefaultRule $name]
  if {$rule ne "NULL"} {
    foreach layer_name $::config(layers) {
      set layer [$::tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] != [$layer getWidth]
          || [$layer_rule getSpacing] != 2 * [$layer getSpacing]} {
        error "the database holds a rule $name that is not minimum width and double spacing on $layer_name"
      }
    }
    return $rule
  }
  set rule [odb::dbTechNonDefaultRule_create $::block $name]
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    if {[$layer getName] in $::config(layers)} {
      $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    } else {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  return $rule
}

# Pin order of every existing net that the records connect or disconnect
proc changes::pin_orders {records} {
  set orders {}
  foreach record $records {
    lassign $record line keyword fields
    set net ""
    if {$keyword eq "connect"} {
      set net [$::block findNet [lindex $fields 0]]
    } elseif {$keyword eq "disconnect"} {
      # a cell that an earlier record adds has no order to keep
      set inst [$::block findInst [lindex $fields 0]]
      if {$inst eq "NULL"} { continue }
      set iterm [$inst findITerm [lindex $fields 1]]
      if {$iterm eq "NULL"} { continue }
      set net [$iterm getNet]
    }
    if {$net eq "" || $net eq "NULL" || [dict exists $orders [$net getName]]} { continue }
    dict set orders [$net getName] [lmap iterm [$net getITerms] {sinope::pin_name $iterm}]
  }
  return $orders
}

# The journal reconnects the pins of a net in reverse order, so the net's
# pin list comes back reversed. Put every touched net's pins back in their
# first order, so that the restored database writes the same DEF; a connect
# puts a pin at the head of the list, and dont-touch flags are lifted for
# the reordering alone.
proc changes::restore_pin_orders {orders} {
  dict for {name pins} $orders {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[lmap iterm [$net getITerms] {sinope::pin_name $iterm}] eq $pins} { continue }
    set held {}
    if {[$net isDoNotTouch]} {
      lappend held $net
    }
    foreach pin $pins {
      set inst [$::block findInst [lindex [sinope::split_pin $pin] 0]]
      if {[$inst isDoNotTouch]} {
        lappend held $inst
      }
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
    foreach pin $pins {
      lassign [sinope::split_pin $pin] inst_name pin_name
      [[$::block findInst $inst_name] findITerm $pin_name] disconnect
    }
    foreach pin [lreverse $pins] {
      lassign [sinope::split_pin $pin] inst_name pin_name
      [[$::block findInst $inst_name] findITerm $pin_name] connect $net
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
  }
}

# Checks and applies a change list inside the journal. Every fault is
# reported; on failure the database is restored and nothing is written.
proc changes::replay {path records legalize} {
  model_init
  set failed [check $path $records]
  if {$failed > 0} {
    sinope::say "$failed of [llength $records] records failed their checks; the database is unchanged"
    sinope::stop_on_faults
  }
  sinope::say "all [llength $records] records pass their checks"

  set db [ord::get_db]
  set test_def ""
  if {[info exists ::env(SINOPE_TEST_DEF)]} {
    set test_def $::env(SINOPE_TEST_DEF)
    write_def $test_def.before.def
  }
  set orders [pin_orders $records]
  odb::dbDatabase_beginEco $::block
  if {[catch {
    set rule_nets [apply $path $records]
    global_connect
    if {$legalize} {
      sinope::say "legalizing the movable cells around the new ones"
      detailed_placement
    }
    if {[info exists ::env(SINOPE_TEST_FAIL_AFTER)] && $::env(SINOPE_TEST_FAIL_AFTER) eq "end"} {
      error "failure injected by SINOPE_TEST_FAIL_AFTER after legalization"
    }
  } message]} {
    odb::dbDatabase_undoEco $::block
    restore_pin_orders $orders
    if {$test_def ne ""} {
      write_def $test_def.after.def
    }
    sinope::die "applying $path failed, the database is restored: [lindex [split $message \n] 0]"
  }
  odb::dbDatabase_endEco $::block

  # the rule and its assignment are outside the journal, so they come last
  if {[llength $rule_nets] > 0} {
    set rule [trunk_rule]
    foreach name $rule_nets {
      [$::block findNet $name] setNonDefaultRule $rule
    }
  }
  sinope::say "applied [llength $records] records"
}
