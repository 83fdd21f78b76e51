#!/usr/bin/env bash
# Static IR drop of a routed test chip top
#
# Usage: flow/top/ir.sh DESIGN FINAL_FOLDER OUT SHARE [PARTITION_ROOT]
# SHARE is the top's share of the static drop in percent of the slow
# corner's supply. PARTITION_ROOT holds each partition's folder, with its
# export and the ir.txt of its own check (build/part if not given).
set -euo pipefail

[[ $# -eq 4 || $# -eq 5 ]] || { echo "usage: $0 DESIGN FINAL_FOLDER OUT SHARE [PARTITION_ROOT]" >&2; exit 2; }
design=$1
final=$2
out=$3
share=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
part_root=$(realpath -m "${5:-$root/build/part}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "ir $design: error: $*"
  exit 1
}

rm -f "$out"
case $design in
  chip_small) partitions="fft_small fec_small" ;;
  chip_top | chip_grid | chip_mixed) partitions="fft_part fec_part" ;;
  *) fail "no partitions known for $design" ;;
esac

# Take each partition's power from its own check
power=""
for partition in $partitions; do
  figures=$part_root/$partition/ir.txt
  [[ -s $figures ]] || fail "missing $figures"
  grep -qx 'verdict met' "$figures" || fail "$figures has no 'verdict met' line"
  value=$(awk '$1 == "power" && $3 == "mW" { print $2 }' "$figures")
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no power in mW in $figures"
  power+="$partition $value "
  echo "ir $design: $partition draws $value mW"
done

# Read the supply and the Liberty files as the top's own flow does
orfs_value() {
  make -C "$flow_home" --no-print-directory DESIGN_CONFIG="$root/flow/top/$design.mk" \
    PARTITION_VIEWS="$part_root/%/export" "print-$1" | sed -n "s/^$1: //p"
}
supply=$(orfs_value WC_VOLTAGE)
libs=$(orfs_value SLOW_LIB_FILES)
[[ -n $supply && -n $libs ]] || fail "cannot read the slow corner's supply and Liberty from the flow"

echo "ir $design: $final/top.odb at $supply V, share $share %"
mkdir -p "$(dirname "$out")"
IR_DESIGN=$design IR_LIBS="$libs" IR_SUPPLY=$supply IR_SHARE=$share IR_PIN_LAYER=M8 \
IR_ODB=$final/top.odb IR_SPEF=$final/top.spef IR_SDC=$root/constraints/$design.func.sdc \
IR_LAYER_RC=$root/flow/top/final_report.tcl IR_PARTITION_POWER="$power" IR_OUT=$out \
  openroad -no_splash -exit "$root/flow/top/ir.tcl"
