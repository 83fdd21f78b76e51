#!/usr/bin/env bash
# Stock clock tree, routing and extraction of a placed test chip top
#
# Usage: flow/top/baseline.sh DESIGN RUN [VIEWS]
# With VIEWS, a folder that holds each partition's folder after a netlist
# drop (flow/top/drop_views.sh), the baseline of the dropped chip is built
# from the same start into build/baseline/DESIGN-drop/RUN.
set -euo pipefail

design=$1
run=$2
views=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$root/build/top/orfs
variant=baseline_$run
name=$design
if [[ -n $views ]]; then
  [[ -d $views ]] || { echo "baseline $design $run: missing views $views"; exit 1; }
  export PARTITION_VIEWS="$(realpath "$views")/%/export"
  variant=baseline_drop_$run
  name=$design-drop
fi
results=$work/results/asap7/$design/$variant
final=$root/build/baseline/$name/$run/final
export TMPDIR=/tmp

orfs() {
  make -C "$flow_home" --no-print-directory DESIGN_CONFIG="$root/flow/top/$design.mk" \
    WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="${NUM_CORES:-4}" "$@"
}

# Start from a fresh copy of the placed top
echo "baseline $name $run: copying the start"
orfs clean_cts clean_route clean_finish >/dev/null
mkdir -p "$results"
cp "$root/build/top/$design/start/start.odb" "$results/3_place.odb"
cp "$root/build/top/$design/start/start.sdc" "$results/3_place.sdc"

# Run the stock stages without their dependency checks, which would rebuild the start
for stage in do-cts do-route do-finish; do
  echo "baseline $name $run: $stage"
  orfs "$stage"
done

# Link the final views for the judge
mkdir -p "$final"
for kind in odb v spef sdc; do
  ln -sfn "$results/6_final.$kind" "$final/top.$kind"
done
echo "baseline $name $run: final views in $final"
