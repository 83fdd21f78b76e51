# Geometry for the channel path lengths
# Writes the die, the partition outlines and clock ports, the clock roots
# and the routing obstructions on the trunk layers, in um.
read_db $::env(PATHS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PATHS_DUMP) w]

proc um {value} {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc corners {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts $out "die die [corners [$block getDieArea]]"

# Partitions and the side of each clock port
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $out "partition [$inst getName] [corners $box]"
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" } {
    error "[$inst getName] has no clk pin"
  }
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set sides [list [list 0 [expr { $y - [$box yMin] }]] [list 1 [expr { [$box yMax] - $y }]] \
    [list 2 [expr { $x - [$box xMin] }]] [list 3 [expr { [$box xMax] - $x }]]]
  set side [lindex [lsort -integer -index 1 $sides] 0 0]
  puts $out "port [$inst getName] [um $x] [um $y] $side"
}

# Clock roots, the test chip's unless PATHS_ROOTS names others
set roots {u_clkmux/Y u_clkdiv_buf/Y}
if { [info exists ::env(PATHS_ROOTS)] } {
  set roots $::env(PATHS_ROOTS)
}
foreach pin $roots {
  lassign [split $pin /] name term
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  lassign [[$inst findITerm $term] getAvgXY] found x y
  if { !$found } {
    error "no placed pin $pin"
  }
  puts $out "root $pin [um $x] [um $y]"
}

# Obstructions on the trunk layers
set seen {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] ni {M6 M7} } {
    continue
  }
  set rectangle [corners $box]
  if { $rectangle ni $seen } {
    lappend seen $rectangle
    puts $out "obstacle trunk_layers $rectangle"
  }
}
close $out
