# Layout of a toy database
read_db $::env(TEST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(TEST_PREFIX)
set out [open $::env(TEST_OUT) w]

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $::dbu}] \
    [expr {double([$box yMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}] \
    [expr {double([$box yMax]) / $::dbu}]]
}

# Write the die and the rows
puts $out "die [box_um [$block getDieArea]]"
foreach row [$block getRows] {
  puts $out "row [$row getName] [$row getOrient] [box_um [$row getBBox]]"
}

# Write the partitions, their halos and their clock pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set widths {0 0 0 0}
  if {$halo ne "NULL"} {
    set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $widths left bottom right top
  set halo_box [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin] - $left) / $dbu}] \
    [expr {double([$box yMin] - $bottom) / $dbu}] [expr {double([$box xMax] + $right) / $dbu}] \
    [expr {double([$box yMax] + $top) / $dbu}]]
  puts $out "partition [$inst getName] [$master getName] [$inst getOrient] [box_um $box] $halo_box"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK"} {
      continue
    }
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [box_um [$iterm getBBox]]"
  }
}

# Write the blockages
foreach blockage [$block getBlockages] {
  puts $out "place_blockage [box_um [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "route_blockage [[$box getTechLayer] getName] [box_um $box]"
}

# Write the trunk cells
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] != 0} {
    continue
  }
  puts $out "cell [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [box_um [$inst getBBox]]"
}
close $out
