#!/usr/bin/env bash
# Test runner
#
# Usage: tests/run_tests.sh GROUP...
# A group is a list of NAME=COMMAND entries separated by semicolons, with + for a
# blank in a command. Groups run side by side and the tests of one group run
# in order. An entry wait=NAME holds its group until test NAME has ended. A
# test can also mark a point of its own run by writing build/tests/results/
# NAME.POINT, and wait=NAME.POINT holds a group until that mark appears or test
# NAME ends. Each test's log goes to build/tests/logs/NAME.log, and its PASS
# and FAIL lines are printed when it ends. A test that prints neither counts
# once, by its exit status. The last line is "N passed, N failed".
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tests
timeout=${TEST_TIMEOUT:-3600}
mkdir -p "$out/logs" "$out/results"
rm -f "$out"/results/*

# Run one test and print its result block in one piece
run_one() {
  local name=$1 command=$2
  local log=$out/logs/$name.log start status=0 p f
  echo "== $name: started ($command)"
  start=$(date +%s)
  timeout --kill-after=30 "$timeout" $command >"$log" 2>&1 || status=$?
  p=$(grep -c '^PASS ' "$log")
  f=$(grep -c '^FAIL ' "$log")
  {
    flock 9
    echo "== $name: $command"
    grep -E '^(PASS|FAIL|EQUIVALENT|MISS) ' "$log"
    if [[ $status -eq 124 || $status -eq 137 ]]; then
      echo "FAIL $name: timed out after $timeout s"
      f=$((f + 1))
    elif [[ $status -ne 0 && $f -eq 0 ]]; then
      echo "FAIL $name: exit status $status (log $log)"
      tail -5 "$log" | sed 's/^/  /'
      f=1
    elif [[ $status -eq 0 && $p -eq 0 && $f -eq 0 ]]; then
      echo "PASS $name"
      p=1
    fi
    echo "== $name: $p passed, $f failed in $(( $(date +%s) - start )) s"
  } 9>"$out/results/.lock"
  echo "$p $f" >"$out/results/$name"
}

run_group() {
  local entry name command
  IFS=";" read -ra entries <<<"$1"
  for entry in "${entries[@]}"; do
    name=${entry%%=*}
    command=${entry#*=}
    if [[ $name == wait ]]; then
      until [[ -e $out/results/$command || -e $out/results/${command%%.*} ]]; do sleep 5; done
      continue
    fi
    run_one "$name" "${command//+/ }"
  done
}

start=$(date +%s)
pids=()
for group in "$@"; do
  run_group "$group" &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

# Totals, with a test that left no result counted as failed
passed=0
failed=0
for group in "$@"; do
  IFS=";" read -ra entries <<<"$group"
  for entry in "${entries[@]}"; do
    name=${entry%%=*}
    [[ $name == wait ]] && continue
    if [[ -s $out/results/$name ]]; then
      read -r p f <"$out/results/$name"
      passed=$((passed + p))
      failed=$((failed + f))
    else
      echo "FAIL $name: left no result"
      failed=$((failed + 1))
    fi
  done
done
echo "tests: finished in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed" | tee "$out/summary"
[[ $failed -eq 0 ]]
