# Partition placement from a table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placement $::env(TOP_PLACEMENT)
set min_channel $::env(TOP_MIN_CHANNEL)

proc um {value} {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Check that the table names every partition once
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getName]
  }
}
set names [lsort [lmap entry $placement { lindex $entry 0 }]]
if { $names ne [lsort $partitions] } {
  error "TOP_PLACEMENT names $names, the design has [lsort $partitions]"
}

# Place each partition
foreach entry $placement {
  lassign $entry name x y orient
  if { $orient ni {R0 MX MY R180} } {
    error "$name: orientation $orient is not one of R0, MX, MY and R180"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [[$block findInst $name] getBBox]
  puts [format "Placed %s (%s) at %.3f %.3f to %.3f %.3f" $name $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check the outlines against the core and each other
# A table written for other abstracts would overlap or close a channel, so
# stop rather than let the flow go on.
set core [$block getCoreArea]
set boxes {}
foreach entry $placement {
  set name [lindex $entry 0]
  set box [[$block findInst $name] getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "$name lies outside the core"
  }
  foreach {other other_box} $boxes {
    set gap_x [expr { max([$box xMin] - [lindex $other_box 2], [lindex $other_box 0] - [$box xMax]) }]
    set gap_y [expr { max([$box yMin] - [lindex $other_box 3], [lindex $other_box 1] - [$box yMax]) }]
    set gap [um [expr { max($gap_x, $gap_y) }]]
    if { $gap < $min_channel } {
      error [format "%s and %s are %.3f um apart, less than TOP_MIN_CHANNEL" $name $other $gap]
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Block the footprints for placement
# Each block obstacle is a hard placement blockage, and its rows are cut as
# a partition's are, so that no tap or filler lands in it.
foreach obstacle $::env(TOP_OBSTACLES) {
  lassign $obstacle kind x1 y1 x2 y2
  if { $kind ne "block" } {
    continue
  }
  set left [expr { max([$core xMin], round($x1 * $dbu)) }]
  set bottom [expr { max([$core yMin], round($y1 * $dbu)) }]
  set right [expr { min([$core xMax], round($x2 * $dbu)) }]
  set top [expr { min([$core yMax], round($y2 * $dbu)) }]
  odb::dbBlockage_create $block $left $bottom $right $top
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $top || [$row_box yMax] <= $bottom || [$row_box xMin] >= $right || [$row_box xMax] <= $left } {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set sites [$row getSiteCount]
    set orient [$row getOrient]
    set name [$row getName]
    set before [expr { max(0, ($left - $origin_x) / $spacing) }]
    set after_start [expr { min($sites, ($right - $origin_x + $spacing - 1) / $spacing) }]
    odb::dbRow_destroy $row
    if { $before > 0 } {
      odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $before $spacing
    }
    if { $after_start < $sites } {
      odb::dbRow_create $block ${name}_b $site [expr { $origin_x + $after_start * $spacing }] $origin_y $orient \
        HORIZONTAL [expr { $sites - $after_start }] $spacing
    }
    incr cut
  }
  puts [format "Blocked %.3f %.3f to %.3f %.3f for placement, %d rows cut" \
    [um $left] [um $bottom] [um $right] [um $top] $cut]
}
