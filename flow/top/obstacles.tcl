# Routing blockages of the top's obstacles
# A block obstacle is closed on every signal layer up to M7, as a partition's
# abstract is, and a trunk obstacle on M6 and M7 alone.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach obstacle $::env(TOP_OBSTACLES) {
  lassign $obstacle kind x1 y1 x2 y2
  switch $kind {
    block { set layers {M1 M2 M3 M4 M5 M6 M7} }
    trunk { set layers {M6 M7} }
    default { error "obstacle kind $kind is neither block nor trunk" }
  }
  set left [expr { max([$die xMin], round($x1 * $dbu)) }]
  set bottom [expr { max([$die yMin], round($y1 * $dbu)) }]
  set right [expr { min([$die xMax], round($x2 * $dbu)) }]
  set top [expr { min([$die yMax], round($y2 * $dbu)) }]
  foreach name $layers {
    set layer [$tech findLayer $name]
    if { $layer == "NULL" } {
      error "obstacle: no layer $name"
    }
    odb::dbObstruction_create $block $layer $left $bottom $right $top
  }
  puts [format "Blocked %.3f %.3f to %.3f %.3f for routing on %s" [expr { $left / double($dbu) }] \
    [expr { $bottom / double($dbu) }] [expr { $right / double($dbu) }] [expr { $top / double($dbu) }] $layers]
}
