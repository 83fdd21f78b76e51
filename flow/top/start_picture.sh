#!/usr/bin/env bash
# Picture of a placed start: partitions, obstacles, clock group and links
#
# Usage: flow/top/start_picture.sh DATABASE PNG
set -euo pipefail

odb=$1
png=$2
here=$(cd "$(dirname "$0")" && pwd)
[[ -s $odb ]] || { echo "start_picture: missing $odb" >&2; exit 1; }
boxes=$(mktemp)
trap 'rm -f "$boxes" "$boxes.log"' EXIT

# List the boxes
echo "start_picture: listing $odb"
openroad -no_init -no_splash -exit <(cat <<TCL
read_db $odb
set block [ord::get_db_block]
set out [open $boxes w]
proc corners {box} { return "[\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]" }
puts \$out "die [corners [\$block getDieArea]] [ord::microns_to_dbu 1]"
set group {u_clkmux_sel u_clkmux_func u_clkmux_test u_clkmux u_clkdiv_reg u_clkdiv_buf}
set blocked {}
foreach obstruction [\$block getObstructions] {
  set box [\$obstruction getBBox]
  if { [[\$box getTechLayer] getName] eq "M1" } {
    lappend blocked [corners \$box]
    puts \$out "block_obstacle [corners \$box]"
  }
}
foreach obstruction [\$block getObstructions] {
  set box [\$obstruction getBBox]
  if { [[\$box getTechLayer] getName] eq "M6" && [corners \$box] ni \$blocked } {
    puts \$out "trunk_obstacle [corners \$box]"
  }
}
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if { [\$master getType] ni {CORE BLOCK} } { continue }
  if { [\$master isBlock] } {
    puts \$out "partition [corners [\$inst getBBox]] [\$inst getName]"
    set pin [[\$inst findITerm clk] getBBox]
    puts \$out "clock_port [corners \$pin]"
  } elseif { [\$inst getName] in \$group } {
    puts \$out "clock_group [corners [\$inst getBBox]]"
  } else {
    puts \$out "cell [corners [\$inst getBBox]]"
  }
}

# Link each FFT's link pins to its FEC's
foreach inst [\$block getInsts] {
  if { ![regexp {^u_fft(\d+)\$} [\$inst getName] -> lane] } { continue }
  set fec [\$block findInst u_fec\$lane]
  if { \$fec == "NULL" } { continue }
  set ends {}
  foreach end [list \$inst \$fec] {
    set box [[\$end findITerm lnk_valid] getBBox]
    lappend ends [\$box xMin] [\$box yMin]
  }
  puts \$out "link [join \$ends]"
}
close \$out
TCL
) >"$boxes.log" 2>&1 || { tail -n 5 "$boxes.log" >&2; exit 1; }

# Draw it
python3 "$here/start_picture.py" "$boxes" "$png"
