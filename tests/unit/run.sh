#!/usr/bin/env bash
# Planner unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$(realpath -m "${SINOPE_BUILD:-$root/build/planner}")
scratch=$root/build/tests/unit
jobs=${NUM_CORES:-3}

echo "unit: building the planner and its tests in $build"
if ! cmake -S . -B "$build" -DCMAKE_BUILD_TYPE=Release >"$build.configure.log" 2>&1 ||
    ! cmake --build "$build" -j "$jobs" >"$build.build.log" 2>&1; then
  tail -20 "$build.configure.log" "$build.build.log" 2>/dev/null
  echo "FAIL unit.build: the planner or its tests do not build (logs $build.*.log)"
  exit 1
fi

# every group must be registered with CTest
registered=$(ctest --test-dir "$build" -N 2>/dev/null | grep -c 'Test *#[0-9]*: unit\.')
if [[ $registered -lt 7 ]]; then
  echo "FAIL unit.ctest: $registered unit groups registered with CTest, expected 7"
  exit 1
fi

# Run the groups side by side, each in a folder of its own, longest first
groups=$(ctest --test-dir "$build" -N 2>/dev/null | sed -n 's/.*Test *#[0-9]*: unit\.\([a-z_]*\)$/\1/p')
rm -rf "$scratch"
mkdir -p "$scratch"
declare -A pids
for group in plan $(grep -vx plan <<< "$groups"); do
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n || true
  done
  mkdir -p "$scratch/$group"
  ( cd "$scratch/$group" && timeout 600 "$build/tests/unit/sinope_unit" "$group." > run.log 2>&1
    echo $? > status ) &
  pids[$group]=$!
done
wait

# Print each group's results, and count a group that ended badly
status=0
for group in $groups; do
  log=$scratch/$group/run.log
  code=$(cat "$scratch/$group/status" 2>/dev/null || echo missing)
  grep -E '^(PASS|FAIL) ' "$log"
  if [[ $code != 0 ]]; then
    status=1
    if ! grep -q '^FAIL ' "$log"; then
      echo "FAIL unit.$group: the group ended with status $code (log $log)"
    fi
  fi
done
exit $status
