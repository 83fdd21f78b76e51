# Netlist drop: buffers at the clock root, then the usual repair

# Put DROP_BUFFERS buffers of DROP_CELL between the clock port and the tree,
# next to the port, so that every register and SRAM sees the clock later by
# the same delay.
set port [[ord::get_db_block] findBTerm clk]
if {$port eq "NULL"} {
  error "drop: the partition has no clk port"
}
set box [$port getBBox]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

# Each buffer goes right after the port, ahead of the one before it. The
# resizer appends a number to the names given.
for {set index 0} {$index < $::env(DROP_BUFFERS)} {incr index} {
  insert_buffer -buffer_cell $::env(DROP_CELL) -net [[$port getNet] getName] -location $location \
    -buffer_name drop_clkbuf -net_name drop_clk
}
set added [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] drop_clkbuf*]]
if {$added != $::env(DROP_BUFFERS)} {
  error "drop: $added buffers at the clock root, $::env(DROP_BUFFERS) asked for"
}
puts "drop: $::env(DROP_BUFFERS) $::env(DROP_CELL) at the clock root"

source [file join [file dirname [info script]] post_cts.tcl]
