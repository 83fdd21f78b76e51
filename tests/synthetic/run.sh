#!/usr/bin/env bash
# Synthetic trunk problems through the planner
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$root/build/tests/synthetic
planner=${SINOPE_PLANNER:-$root/build/planner/sinope-plan}
checker=tests/synthetic/check_plan.py
cases=tests/cases/plan_small
passed=0
failed=0

pass() { echo "PASS synthetic.$1"; passed=$((passed + 1)); }
fail() { echo "FAIL synthetic.$1: $2"; failed=$((failed + 1)); }

rm -rf "$out"
mkdir -p "$out"

# Check the checker on the hand-written case and its corrupted copies: the
# good plan passes every check, each bad one fails exactly the checks listed
# and reports the counts listed, so that no listed check passes on nothing
echo "synthetic: checker on $cases"
while read -r name problem plan changes expected counts warnings; do
  [[ -z $name || $name == \#* ]] && continue
  log=$out/checker.$name.log
  python3 "$checker" --name "$name" --problem "$cases/$problem" --plan "$cases/$plan" \
    --changes "$cases/$changes" --stages "$cases/stages.ss" "$cases/stages.ff" \
    ${warnings:+--log "$cases/$warnings"} >"$log" 2>&1
  status=$?
  failing=$(sed -n "s/^FAIL $name\.\([a-z_]*\):.*/\1/p" "$log" | sort | paste -sd, -)
  want=$(tr ',' '\n' <<<"${expected/#-/}" | sort | paste -sd, -)
  if [[ $failing != "$want" ]]; then
    fail "checker.$name" "failing checks '${failing:-none}', expected '${want:-none}' (log $log)"
  elif [[ -n $want && $status -eq 0 ]] || [[ -z $want && $status -ne 0 ]]; then
    fail "checker.$name" "exit status $status does not match (log $log)"
  elif [[ -z $want ]] && ! grep -q "^PASS $name\." "$log"; then
    fail "checker.$name" "no check ran (log $log)"
  else
    miscounted=""
    [[ $counts == - ]] && counts=""
    for count in ${counts//,/ }; do
      grep -Eq "^(PASS|FAIL) $name\.${count%%=*}(:.*)? \(${count#*=} " "$log" || miscounted+=" ${count%%=*}"
    done
    if [[ -n $miscounted ]]; then
      fail "checker.$name" "checks${miscounted} do not report the counts '$counts' (log $log)"
    else
      pass "checker.$name"
    fi
  fi
done <"$cases/cases"

if [[ ! -x $planner ]]; then
  fail planner "$planner is missing; build it with 'make planner'"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Write an output that is not a plain file in place: renaming the temporary
# file over a FIFO, as over /dev/null, would replace it with a plain file
echo "synthetic: output to a FIFO"
fifo=$out/output.fifo
mkfifo "$fifo"
timeout 60 cat "$fifo" >"$out/fifo.text" &
reader=$!
"$planner" synth --instances 4 --seed 1 --out "$fifo" >"$out/fifo.log" 2>&1
status=$?
wait "$reader"
if [[ $status -eq 0 && -p $fifo && -s $out/fifo.text ]]; then
  pass "output_in_place"
else
  fail "output_in_place" "status $status, $fifo $( [[ -p $fifo ]] && echo 'is still a FIFO' || echo 'was replaced') (log $out/fifo.log)"
fi

# Problems well beyond the test chip: name, instances, seed, blockages, flags
problems=(
  "i100_s9 100 9 10 --mirror"
  "i64_s3 64 3 6 --mirror"
  "i64_s17 64 17 12 --mirror --top-register"
  "i36_s5 36 5 4 --mirror"
  "i16_s2 16 2 0"
  "i10_s2 10 2 2 --mirror"
  "i6_s2 6 2 2 --mirror"
  "i6_s1 6 1 1"
)

# Problems whose odd port counts must give pseudo-sinks for the checker to check
pseudo_problems="i10_s2 i6_s2"

# Checks that fail on the present planner. Each is listed in the README's
# known issues; it still runs and prints MISS, and a listed check that passes
# fails so that the list is kept true.
known_misses="i100_s9.repeater_pins i64_s17.repeater_pins i36_s5.repeater_pins i100_s9.pseudo_sinks"

# Plans one problem; its lines are counted when it ends
run_problem() {
  local name instances seed blockages flags base start status others checks_failed count
  read -r name instances seed blockages flags <<<"$1"
  base=$out/$name
  echo "synthetic: $name ($instances instances, seed $seed, $blockages blockages $flags)"

  # the same options must give the same files
  if ! "$planner" synth --instances "$instances" --seed "$seed" --blockages "$blockages" $flags \
      --out "$base.problem" --stages-out "$base" >"$base.synth.log" 2>&1 ||
      ! "$planner" synth --instances "$instances" --seed "$seed" --blockages "$blockages" $flags \
      --out "$base.again.problem" --stages-out "$base.again" >>"$base.synth.log" 2>&1; then
    fail "$name.synth" "synth failed (log $base.synth.log)"
    return
  fi
  if cmp -s "$base.problem" "$base.again.problem" && cmp -s "$base.ss" "$base.again.ss" &&
      cmp -s "$base.ff" "$base.again.ff"; then
    pass "$name.synth_repeatable"
  else
    fail "$name.synth_repeatable" "two runs with the same options differ"
  fi

  # a top register must reach the problem as a tap, and the plan must list it
  if [[ $flags == *--top-register* ]]; then
    if grep -q '^tap .* top_register$' "$base.problem"; then
      pass "$name.top_register_tap"
    else
      fail "$name.top_register_tap" "--top-register gave no top_register tap in $base.problem"
    fi
  fi

  start=$(date +%s)
  if ! timeout 600 "$planner" plan --problem "$base.problem" --stages "$base.ss" "$base.ff" \
      --plan "$base.plan" --changes "$base.changes" >"$base.plan.log" 2>&1; then
    fail "$name.plan" "the planner failed (log $base.plan.log)"
    return
  fi
  echo "synthetic: $name planned in $(( $(date +%s) - start )) s: $(grep -c '^node ' "$base.plan") cells, $(grep -c '^unbalanced ' "$base.plan") unbalanced"

  # every port of these grids is within reach of the target; only a top
  # register is left unbalanced
  others=$(awk '$1 == "unbalanced" && $4 != "top_register"' "$base.plan" | wc -l)
  if [[ $others -eq 0 ]]; then
    pass "$name.balanced"
  else
    fail "$name.balanced" "$others ports left unbalanced (plan $base.plan)"
  fi

  python3 "$checker" --name "synthetic.$name" --problem "$base.problem" --plan "$base.plan" \
    --changes "$base.changes" --stages "$base.ss" "$base.ff" --log "$base.plan.log" >"$base.check.log" 2>&1
  status=$?
  checks_failed=$(grep -c '^FAIL ' "$base.check.log")

  # mark the listed misses, and fail a listed check that now passes
  local line check
  while IFS= read -r line; do
    check=${line#* synthetic.}
    check=${check%%[: ]*}
    if [[ $line == FAIL\ * && " $known_misses " == *" $check "* ]]; then
      echo "MISS ${line#FAIL }, a known issue"
    elif [[ $line == PASS\ * && " $known_misses " == *" $check "* ]]; then
      echo "FAIL synthetic.$check: listed as a known miss but passes; take it off the list"
    else
      echo "$line"
    fi
  done < <(grep -E '^(PASS|FAIL|  )' "$base.check.log" | head -80)

  # a pseudo-sink problem must leave the pseudo-sink check something to check
  if [[ " $pseudo_problems " == *" $name "* ]]; then
    count=$(sed -n "s/^[A-Z]* synthetic\.$name\.pseudo_sinks.*(\([0-9]*\) pseudo-sinks)$/\1/p" "$base.check.log")
    if [[ ${count:-0} -gt 0 ]]; then
      pass "$name.pseudo_sinks_present"
    else
      fail "$name.pseudo_sinks_present" "the checker found ${count:-no} pseudo-sinks (log $base.check.log)"
    fi
  fi
  if [[ $status -ne 0 && $checks_failed -eq 0 ]]; then
    fail "$name.check" "the checker stopped with status $status (log $base.check.log)"
  fi
}

# Plan the problems side by side, the largest first
jobs=${SYNTHETIC_JOBS:-${NUM_CORES:-3}}
names=()
for entry in "${problems[@]}"; do
  read -r name _ <<<"$entry"
  # the planted-fault runs take a subset to save time
  if [[ -n ${SYNTHETIC_PROBLEMS:-} && " $SYNTHETIC_PROBLEMS " != *" $name "* ]]; then
    continue
  fi
  while (( $(jobs -rp | wc -l) >= jobs )); do wait -n; done
  echo "synthetic: $name started"
  run_problem "$entry" >"$out/$name.out" 2>&1 &
  names+=("$name")
done
wait
for name in "${names[@]}"; do
  cat "$out/$name.out"
  passed=$((passed + $(grep -c '^PASS ' "$out/$name.out")))
  failed=$((failed + $(grep -c '^FAIL ' "$out/$name.out")))
done

# Arrangement two's problem after the partitions were hardened again, where
# a repeated branch once turned a detour beside its repeater's output pin
echo "synthetic: arrangement two"
base=$out/arrangement2
for file in problem stages.ss stages.ff; do
  gunzip -c "$root/tests/cases/arrangement2/$file.gz" >"$base.$file" || fail arrangement2.read "cannot unpack $file"
done
if timeout 600 "$planner" plan --problem "$base.problem" --stages "$base.stages.ss" "$base.stages.ff" \
    --plan "$base.plan" --changes "$base.changes" >"$base.plan.log" 2>&1; then
  python3 "$checker" --name synthetic.arrangement2 --problem "$base.problem" --plan "$base.plan" \
    --stages "$base.stages.ss" "$base.stages.ff" --only own_legs separation >"$base.check.log" 2>&1
  sed -n '/^FAIL\|^  /p' "$base.check.log" | head -20
  grep '^PASS ' "$base.check.log"
  passed=$((passed + $(grep -c '^PASS ' "$base.check.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$base.check.log")))
  grep -q '^\(PASS\|FAIL\) ' "$base.check.log" || fail arrangement2.check "no result (log $base.check.log)"
else
  fail arrangement2.plan "the planner failed (log $base.plan.log)"
fi

# A port boxed in by routing blockages is listed as a blocked channel
echo "synthetic: boxed-in port"
base=$out/boxed
if [[ -s $out/i16_s2.problem ]] && port=$(python3 tests/synthetic/box_port.py "$out/i16_s2.problem" "$base.problem"); then
  if timeout 600 "$planner" plan --problem "$base.problem" --stages "$out/i16_s2.ss" "$out/i16_s2.ff" \
      --plan "$base.plan" --changes "$base.changes" >"$base.plan.log" 2>&1; then
    reasons=$(awk -v p="$port" '$1 == "unbalanced" && $3 == p { print $4 }' "$base.plan" | tr '\n' ' ')
    if [[ $reasons == "blocked_channel " ]]; then
      pass boxed.listed
    else
      fail boxed.listed "$port listed with '${reasons:-nothing}', expected blocked_channel"
    fi
  else
    fail boxed.listed "the planner failed (log $base.plan.log)"
  fi
else
  fail boxed.listed "cannot box a port of $out/i16_s2.problem"
fi

# Ports of one clock 30 ps slower at SS only: the final stages absorb what
# they can, and the plan must pass the checker, its listed ports included
echo "synthetic: slow ports at SS"
base=$out/slow
if [[ -s $out/i16_s2.problem ]] && python3 tests/synthetic/slow_arcs.py "$out/i16_s2.problem" "$base.problem" >/dev/null &&
    timeout 600 "$planner" plan --problem "$base.problem" --stages "$out/i16_s2.ss" "$out/i16_s2.ff" \
      --plan "$base.plan" --changes "$base.changes" >"$base.plan.log" 2>&1; then
  python3 "$checker" --name synthetic.slow --problem "$base.problem" --plan "$base.plan" \
    --changes "$base.changes" --stages "$out/i16_s2.ss" "$out/i16_s2.ff" --log "$base.plan.log" >"$base.check.log" 2>&1
  sed -n '/^FAIL\|^  /p' "$base.check.log" | head -20
  grep '^PASS ' "$base.check.log"
  passed=$((passed + $(grep -c '^PASS ' "$base.check.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$base.check.log")))
else
  fail slow.plan "no plan for the slowed problem (log $base.plan.log)"
fi

# Trim's choice between the routed and the rerouted chip, on hand-made
# measurements of the hand-written case
echo "synthetic: trim's choice"
python3 tests/synthetic/choose.py --planner "$planner" --cases "$cases" --out "$out/choose" >"$out/choose.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/choose.log"
passed=$((passed + $(grep -c '^PASS ' "$out/choose.log")))
failed=$((failed + $(grep -c '^FAIL ' "$out/choose.log")))
if [[ $status -ne 0 ]] && ! grep -q '^FAIL ' "$out/choose.log"; then
  fail choose "the choice test stopped with status $status (log $out/choose.log)"
  tail -5 "$out/choose.log"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
