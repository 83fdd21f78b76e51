#!/usr/bin/env bash
# Constraint checks of the reduced chip in sta
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${1:-chip_small}
views=${CHECK_BUILD:-$root/build}
start=$views/top/$design/start
out=$root/build/tests/constraints
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
failed=0

mkdir -p "$out"
command -v sta >/dev/null || { echo "FAIL constraints: sta not found"; exit 1; }
[[ -s $start/start.v ]] || { echo "FAIL constraints: no placed start $start/start.v (make top-small)"; exit 1; }

libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib* 2>/dev/null | tr "\n" " ")
partitions=()
for part in fft_small fec_small; do
  view=$views/part/$part/export/$part.ss.lib
  [[ -s $view ]] || { echo "FAIL constraints: no partition abstract $view (make partitions-small)"; exit 1; }
  libs+=" $view"

  # The SDC and utilization that the flow gives the partition, and the
  # utilization that its view was hardened at
  settings=$(make -s --no-print-directory partition-setting-$part SETTING=SDC_FILE)
  utilization=$(make -s --no-print-directory partition-setting-$part SETTING=CORE_UTILIZATION)
  floorplan=$views/part/$part/logs/asap7/$part/base/2_1_floorplan.log
  built=$(sed -n 's/.*Defining die area using utilization: \([0-9.]*\)%.*/\1/p' "$floorplan" 2>/dev/null)
  partitions+=("$part" "${settings:-none}" "$views/part/$part/export/$part.sdc" "${utilization:-none}" "${built:-none}")
done

for mode in func test; do
  sdc=constraints/$design.$mode.sdc
  echo "constraints: $mode mode from $sdc"
  if [[ ! -s $sdc ]]; then
    echo "FAIL constraints.$mode: $sdc is missing"
    failed=1
    continue
  fi
  log=$out/$design.$mode.log
  CHECK_DESIGN=$design CHECK_MODE=$mode CHECK_SDC=$sdc CHECK_NETLIST=$start/start.v CHECK_PARTITIONS="${partitions[*]}" \
    CHECK_LIBERTY="$libs" timeout 600 sta -no_init -no_splash -exit tests/reduced/constraints.tcl \
    >"$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|  )' "$log"
  if [[ $status -ne 0 ]] && ! grep -q '^FAIL' "$log"; then
    echo "FAIL constraints.$mode: sta stopped with status $status (log $log)"
    tail -5 "$log"
  fi
  [[ $status -eq 0 ]] || failed=1
done
exit $failed
