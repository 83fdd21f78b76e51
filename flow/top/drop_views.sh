#!/usr/bin/env bash
# Partition views of a test chip after a netlist drop
#
# Usage: flow/top/drop_views.sh DESIGN PARTITION
# Links build/drop/DESIGN/part/NAME to each partition's folder, the
# rehardened PARTITION from build/part-drop and the others from build/part,
# for the trunk, the baselines and the judge of the dropped chip.
set -euo pipefail

design=$1
partition=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$root/build/drop/$design/part
dropped=$root/build/part-drop/$partition

# The placed start holds the old abstract, so the rehardened partition must
# keep its outline and pins, and obstruct nothing that the old one left free
for file in "$dropped/export/$partition.lef" "$dropped/export/$partition.ss.lib" "$dropped/export/skew.txt" \
    "$dropped/export/$partition.ff.lib" "$root/build/part/$partition/export/$partition.lef"; do
  [[ -s $file ]] || { echo "drop $design: missing $file"; exit 1; }
done
if ! python3 "$root/flow/trunk/same_outline.py" "$root/build/part/$partition/export/$partition.lef" \
    "$dropped/export/$partition.lef" "$partition"; then
  echo "drop $design: the rehardened $partition does not fit the placed start's abstract"
  exit 1
fi

# Link each partition, leaving a link that is already right alone, because
# the dropped chip's trunk and baselines read these views side by side
mkdir -p "$views"
for export_dir in "$root"/build/part/*/export; do
  name=$(basename "$(dirname "$export_dir")")
  target=$(dirname "$export_dir")
  [[ $name == "$partition" ]] && target=$dropped
  [[ $(readlink "$views/$name" 2>/dev/null) == "$target" ]] || ln -sfn "$target" "$views/$name"
done
echo "drop $design: views in $views, $partition from build/part-drop"
