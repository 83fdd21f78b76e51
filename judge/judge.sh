#!/usr/bin/env bash
# Judge a routed, extracted chip
set -euo pipefail

usage="usage: judge/judge.sh DESIGN FINAL_FOLDER OUT_FOLDER"
[[ $# -eq 3 ]] || { echo "$usage" >&2; exit 2; }
design=$1
final=$(realpath -m "$2")
out=$(realpath -m "$3")
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

fail() {
  echo "judge: error: $*" >&2
  exit 1
}

# Resolve the partitions and constraints of the design
case $design in
  chip_small) default_partitions="fft_small fec_small" ;;
  chip_top | chip_grid | chip_mixed) default_partitions="fft_part fec_part" ;;
  *) default_partitions="" ;;
esac
partitions=${JUDGE_PARTITIONS:-$default_partitions}
[[ -n $partitions ]] || fail "no partitions known for $design (set JUDGE_PARTITIONS)"
part_root=$(realpath -m "${JUDGE_PART_ROOT:-build/part}")
sdc_dir=$(realpath -m "${JUDGE_SDC_DIR:-constraints}")
modes=${JUDGE_MODES:-func test}
corners=${JUDGE_CORNERS:-ss ff}
jobs=${JUDGE_JOBS:-4}
limit=${JUDGE_TIMEOUT:-3600}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Check tools and inputs before starting anything
for tool in sta openroad tclsh timeout; do
  command -v $tool >/dev/null || fail "tool $tool not found"
done
for file in top.odb top.v top.spef; do
  [[ -s $final/$file ]] || fail "missing $final/$file"
done
for partition in $partitions; do
  for view in lef ss.lib ff.lib v spef; do
    [[ -s $part_root/$partition/export/$partition.$view ]] \
      || fail "missing partition view $part_root/$partition/export/$partition.$view"
  done
done
sdcs=()
for mode in $modes; do
  [[ -s $sdc_dir/$design.$mode.sdc ]] || fail "missing SDC $sdc_dir/$design.$mode.sdc"
  sdcs+=("$sdc_dir/$design.$mode.sdc")
done

# Empty the out folder, but only one that the judge wrote
if [[ -d $out && -n $(ls -A "$out") && ! -e $out/judge.txt && -z $(ls "$out"/*.status 2>/dev/null) ]]; then
  fail "$out holds files that the judge did not write"
fi
rm -rf "$out"
mkdir -p "$out"
echo "judge: $design from $final into $out"

export JUDGE_DESIGN=$design JUDGE_FINAL=$final JUDGE_PART_ROOT=$part_root
export JUDGE_PARTITIONS=$partitions JUDGE_OUT=$out

# Run the timing scenarios and the audit, at most $jobs at a time
declare -A pids
start_job() {
  local name=$1; shift
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n || true
  done
  echo "judge: starting $name"
  ( set +e
    begin=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - begin ))" > "$out/$name.status" ) &
  pids[$name]=$!
}

for mode in $modes; do
  for corner in $corners; do
    JUDGE_MODE=$mode JUDGE_CORNER=$corner JUDGE_SDC=$sdc_dir/$design.$mode.sdc \
      start_job timing_${mode}_$corner timeout $limit sta -no_init -no_splash -exit "$here/timing.tcl"
  done
done
JUDGE_SDCS="${sdcs[*]}" start_job audit timeout $limit openroad -no_init -no_splash -exit "$here/audit.tcl"
wait

# Check that every process ended cleanly
failed=0
for name in "${!pids[@]}"; do
  if [[ ! -f $out/$name.status ]]; then
    echo "judge: error: $name left no status" >&2
    failed=1
    continue
  fi
  read -r status seconds < "$out/$name.status"
  if [[ $status != 0 ]]; then
    [[ $status == 124 ]] && echo "judge: error: $name timed out after $limit s" >&2
    echo "judge: error: $name failed with status $status, last lines of $out/$name.log:" >&2
    tail -n 5 "$out/$name.log" | sed 's/^/    /' >&2
    failed=1
  else
    echo "judge: $name finished in $seconds s"
  fi
done
(( failed == 0 )) || fail "one or more processes failed"

# Assemble the figures and bars
tclsh "$here/report.tcl" "$out" "$design" "$final" "$modes" "$corners" \
  || fail "the reports could not be assembled"
cat "$out/summary.md"
verdict=$(awk '$1 == "verdict" { print $2 }' "$out/judge.txt")
echo "judge: bars $verdict, figures in $out/judge.txt"
if [[ ${JUDGE_STRICT:-0} == 1 && $verdict != met ]]; then
  exit 3
fi
