#!/usr/bin/env bash
# Reduced chip end to end
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=chip_small
out=$root/build/tests/reduced
signoff_config=signoff/$design.toml
cores=${NUM_CORES:-3}
trunk=build/trunk/$design
passed=0
failed=0
declare -A done_steps=()

pass() { echo "PASS reduced.$1"; passed=$((passed + 1)); }
fail() { echo "FAIL reduced.$1: $2"; failed=$((failed + 1)); }

# Marks a point of this run for the tests that wait on it (tests/run_tests.sh)
reached() {
  mkdir -p build/tests/results
  touch "build/tests/results/reduced.$1"
}

mkdir -p "$out"
rm -f build/tests/results/reduced.*

# Runs one make target; a step whose prerequisite failed is not run and fails
step() {
  local name=$1 target=$2 needs=${3:-}
  local need
  for need in $needs; do
    if [[ -z ${done_steps[$need]:-} ]]; then
      fail "$name" "not run, $need failed"
      return
    fi
  done
  echo "reduced: make $target"
  local start
  start=$(date +%s)
  # Pass no core count: scripts/stage hashes each step's command, core count
  # included, so a different count reruns every step that is up to date.
  if JUDGE_JOBS=$cores make --no-print-directory $target >"$out/$name.log" 2>&1; then
    pass "$name"
    done_steps[$name]=1
  else
    fail "$name" "make $target failed after $(( $(date +%s) - start )) s (log $out/$name.log)"
    tail -5 "$out/$name.log" | sed 's/^/  /'
  fi
  echo "reduced: $name took $(( $(date +%s) - start )) s"
}

# Counts the PASS and FAIL lines of a branch that ran in the background
tally() {
  local line name
  while IFS= read -r line; do
    echo "$line"
    if [[ $line =~ ^PASS\ reduced\.([^ :]+) ]]; then
      passed=$((passed + 1))
      done_steps[${BASH_REMATCH[1]}]=1
    elif [[ $line == FAIL\ * ]]; then
      failed=$((failed + 1))
    fi
  done <"$1"
}

# Reads the bar lines of a judge or compare report into PASS and FAIL lines
bars() {
  local label=$1 report=$2
  if [[ ! -s $report ]]; then
    fail "$label" "no report $report"
    return
  fi
  if ! grep -q '^end$' "$report"; then
    fail "$label" "$report is cut short"
    return
  fi
  local count=0 keyword bar scope value limit verdict rest
  while read -r keyword bar scope value limit verdict rest; do
    [[ $keyword == bar ]] || continue
    count=$((count + 1))
    case $verdict in
      met) pass "$label.$bar.$scope" ;;
      missed) fail "$label.$bar.$scope" "$value against $limit" ;;
      *) fail "$label.$bar.$scope" "unreadable verdict '$verdict'" ;;
    esac
  done <"$report"
  [[ $count -gt 0 ]] || fail "$label" "no bar lines in $report"
}

# Routing rules on the routed top, judged by signoff's routing check
signoff_routing() {
  echo "reduced: signoff routing check"
  signoff_tool=$(command -v signoff || echo /opt/signoff/bin/signoff)
  if [[ ! -x $signoff_tool ]]; then
    fail signoff_routing "signoff not found"
  elif [[ ! -s $signoff_config ]]; then
    fail signoff_routing "no signoff configuration $signoff_config"
  elif [[ -z ${done_steps[trunk]:-} ]]; then
    fail signoff_routing "not run, trunk failed"
  else
    "$signoff_tool" run "$signoff_config" --only routing -D run=trunk -D "final=$trunk/final" \
      -D check=routing >"$out/signoff.log" 2>&1
    status=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["routing"]["status"])' \
      "build/signoff/$design-trunk-routing/report.json" 2>/dev/null)
    if [[ $status == pass ]]; then
      pass signoff_routing
    else
      fail signoff_routing "routing check '${status:-not run}': $(grep -m3 '^ *fail ' "$out/signoff.log" | tr -s ' ' | tr '\n' ' ')(log $out/signoff.log)"
    fi
  fi
}

# RTL to hardened partitions and the placed top
step partitions "-j2 partitions-small"
step top top-small partitions
[[ -n ${done_steps[top]:-} ]] && reached start

# The stock baseline and the tool side by side, from the same start
if [[ -n ${done_steps[top]:-} ]]; then
  (
    step baseline baseline-small top
    [[ -n ${done_steps[baseline]:-} ]] && reached baseline
    step judge_baseline judge-baseline-small baseline
    if [[ -n ${done_steps[judge_baseline]:-} ]]; then
      if grep -q '^verdict ' build/judge/baseline/$design/run1/judge.txt 2>/dev/null; then
        pass judge_baseline_report
      else
        fail judge_baseline_report "no verdict in build/judge/baseline/$design/run1/judge.txt"
      fi
    fi
  ) >"$out/branch_baseline.out" 2>&1 &
  baseline_branch=$!
  (
    step trunk trunk-small top
    [[ -n ${done_steps[trunk]:-} ]] && reached trunk
  ) >"$out/branch_trunk.out" 2>&1 &
  trunk_branch=$!
  wait $baseline_branch $trunk_branch
  tally "$out/branch_baseline.out"
  tally "$out/branch_trunk.out"
else
  for name in baseline judge_baseline trunk; do fail $name "not run, top failed"; done
fi

# Signoff's routing check, the routed trunk's judge and the trimmed trunk's
# judge side by side
signoff_routing >"$out/branch_signoff.out" 2>&1 &
signoff_branch=$!
(step judge_routed judge-routed-small trunk) >"$out/branch_routed.out" 2>&1 &
routed_branch=$!
step judge_trunk judge-trunk-small "trunk judge_baseline"
wait $routed_branch
tally "$out/branch_routed.out"

# The routed trunk must meet the skew bar before trim
report=build/judge/trunk-routed/$design/judge.txt
if [[ -n ${done_steps[judge_routed]:-} ]]; then
  grep '^bar skew ' "$report" >"$out/before_trim.txt" || true
  echo end >>"$out/before_trim.txt"
  bars before_trim "$out/before_trim.txt"
  [[ $(grep -c '^bar skew ' "$out/before_trim.txt") -eq 4 ]] || fail before_trim "expected 4 skew bars in $report"
fi

# The trunk build must stay within the run-time aim
if [[ -s $trunk/final/runtime.txt ]]; then
  seconds=$(awk '$1 == "trunk_build_seconds" { print $2 }' "$trunk/final/runtime.txt")
  if [[ $seconds =~ ^[0-9]+$ && $seconds -le 1200 ]]; then
    pass "trunk_runtime"
  else
    fail "trunk_runtime" "trunk build took '${seconds}' s, aim 1200 s"
  fi
  echo "reduced: $(tr '\n' ' ' <"$trunk/final/runtime.txt")"
else
  fail trunk_runtime "no $trunk/final/runtime.txt"
fi

# The structure of the tool's own plan on the chip
work=$trunk/work
if [[ -s $work/plan && -s $work/problem ]]; then
  python3 tests/synthetic/check_plan.py --name reduced.plan --problem "$work/problem" \
    --plan "$work/plan" --changes "$work/changes" --stages "$work/stages.ss" "$work/stages.ff" \
    >"$out/plan_check.log" 2>&1
  sed -n '/^FAIL\|^  /p' "$out/plan_check.log" | head -40
  grep '^PASS ' "$out/plan_check.log"
  passed=$((passed + $(grep -c '^PASS ' "$out/plan_check.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$out/plan_check.log")))
else
  fail plan "no plan in $work"
fi

# The stage table's wire capacitance against the routed trunk before trim
spef=$trunk/orfs/results/asap7/$design/sinope/6_final.spef
if [[ -s $work/measure && -s $work/stages.ss && -s $spef ]]; then
  python3 tests/reduced/wire_rc.py --name reduced.wire_rc --stages "$work/stages.ss" --measure "$work/measure" \
    --spef "$spef" >"$out/wire_rc.log" 2>&1
  grep -E '^(PASS|FAIL) ' "$out/wire_rc.log"
  passed=$((passed + $(grep -c '^PASS ' "$out/wire_rc.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$out/wire_rc.log")))
  grep -Eq '^(PASS|FAIL) ' "$out/wire_rc.log" || fail wire_rc "no verdict (log $out/wire_rc.log)"
else
  fail wire_rc "no measure, stage table or routed SPEF in $trunk"
fi

# A top register on a trunk clock is listed with its reason
if [[ -s $trunk/final/report.txt ]]; then
  if grep -Eq '^unbalanced [^ ]+ [^ ]+ top_register' "$trunk/final/report.txt"; then
    pass top_register_listed
  else
    fail top_register_listed "no unbalanced top_register record in $trunk/final/report.txt"
  fi
else
  fail top_register_listed "no $trunk/final/report.txt"
fi

# The report forms its levels as the judge does
if tests/reduced/report_levels.sh reduced.levels_as_judged "$trunk/final/report.txt" \
    "build/judge/trunk/$design/audit.txt" >"$out/report_levels.log" 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
cat "$out/report_levels.log"

# Trim timed the rerouted chip or says why not, and kept one database
if [[ -s $work/trim.choice ]] && grep -Eq '^kept (routed|refit) (bars|skew|level|violations|tie|no_reroute|reroute_failed)$' "$work/trim.choice"; then
  pass trim_choice
  grep '^\(figures\|kept\) ' "$work/trim.choice" | sed 's/^/  /'
else
  fail trim_choice "no kept record in $work/trim.choice"
fi

# Python checks of the trimmed trunk, counted line by line
checks() {
  local label=$1 log=$out/$1.log
  shift
  python3 "$@" >"$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if [[ $status -ne 0 ]] && ! grep -q '^FAIL ' "$log"; then
    fail "$label" "stopped with status $status (log $log)"
  fi
}

# The report's shared levels, structure, spread and final lengths are the
# judge's, and trim's outputs are those of the database it kept
checks report_levels tests/reduced/report_levels.py --name reduced.report_levels \
  --report "$trunk/final/report.txt" --audit "build/judge/trunk/$design/audit.txt" --work "$work"
checks trim_outputs tests/reduced/trim_outputs.py --name reduced.trim_outputs --work "$work" \
  --db "$trunk/orfs/results/asap7/$design/sinope/6_final.odb" --out "$work/trimmed.odb" \
  --report "$trunk/final/report.txt"

# The judge's absolute bars, then the bars against the baseline
bars judge build/judge/trunk/$design/judge.txt
bars compare build/judge/trunk/$design/compare.txt

wait $signoff_branch
tally "$out/branch_signoff.out"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
