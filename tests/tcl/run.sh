#!/usr/bin/env bash
# Tcl layer tests on the toy chip
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$root/build/tests/tcl
toy_maker=tests/cases/toy/make_toy.tcl
sinope=bin/sinope
passed=0
failed=0

pass() { echo "PASS tcl.$1"; passed=$((passed + 1)); }
fail() { echo "FAIL tcl.$1: $2"; failed=$((failed + 1)); }

# Builds one toy variant into $out/NAME; arguments after the name go to the generator
make_toy() {
  local name=$1
  shift
  rm -rf "$out/$name"
  mkdir -p "$out"
  TOY_ARGS="$out/$name $*" timeout 600 openroad -exit -no_splash "$toy_maker" \
    >"$out/$name.make.log" 2>&1 && [[ -s $out/$name/toy_top.odb && -s $out/$name/toy.config.tcl ]]
}

write_def() {
  TEST_DB=$1 TEST_DEF=$2 timeout 300 openroad -exit -no_splash tests/tcl/write_def.tcl \
    >"$2.log" 2>&1 && [[ -s $2 ]]
}

# Files under a folder, logs aside, to see whether a failed step wrote anything
listing() {
  (cd "$1" && find . -path ./logs -prune -o -type f -print | LC_ALL=C sort)
}

echo "tcl: building the toy chips in $out"
for piece in "$toy_maker" "$sinope"; do
  if [[ ! -e $piece ]]; then
    fail setup "$piece is missing"
    echo "$passed passed, $failed failed"
    exit 1
  fi
done
declare -A built=()
for variant in "base" "no_arcs -no_arcs toy_a" "clock_gate -clock_gate 1" \
    "top_register -top_register 1"; do
  read -r name arguments <<<"$variant"
  if make_toy "$name" $arguments; then
    built[$name]=1
  else
    fail "toy_$name" "make_toy.tcl failed (log $out/$name.make.log)"
  fi
done

# Extract on the base toy: pin positions and sides of four instances in three orientations
echo "tcl: extract on the base toy"
if [[ -n ${built[base]:-} ]]; then
  log=$out/base.extract.log
  if $sinope extract -config "$out/base/toy.config.tcl" >"$log" 2>&1 &&
      [[ -s $out/base/work/problem ]]; then
    if report=$(python3 tests/tcl/check_extract.py "$out/base/work/problem" 0); then
      pass extract_sinks
    else
      fail extract_sinks "problem disagrees with the hand-computed toy"$'\n'"$report"
    fi
  else
    fail extract_sinks "extract failed (log $log)"
  fi
else
  fail extract_sinks "no base toy"
fi

# Internal skews from the configuration: a sink_skew record for each instance
# at each corner, and the planner reads them
skew_config() {
  local name=$1
  shift
  {
    cat "$out/base/toy.config.tcl"
    echo "set sinope(work) $out/base/$name"
    printf 'set sinope(internal_skew,%s) %s\n' "$@"
  } >"$out/base/$name.config.tcl"
}
echo "tcl: extract with internal skews"
if [[ -n ${built[base]:-} ]]; then
  skew_config skew toy_a,ss 12.5 toy_a,ff 7.25 toy_b,ss 15 toy_b,ff 9.5
  log=$out/base.skew.extract.log
  planner=${SINOPE_PLANNER:-$root/build/planner/sinope-plan}
  if $sinope extract -config "$out/base/skew.config.tcl" >"$log" 2>&1 && [[ -s $out/base/skew/problem ]]; then
    got=$(awk '$1 == "sink_skew" { printf "%s %s %s %g\n", $2, $3, $4, $5 }' "$out/base/skew/problem" | sort | paste -sd ';')
    want="u_a0 clk ff 7.25;u_a0 clk ss 12.5;u_a1 clk ff 7.25;u_a1 clk ss 12.5"
    want+=";u_b0 clk ff 9.5;u_b0 clk ss 15;u_b1 clk ff 9.5;u_b1 clk ss 15"
    if [[ $got != "$want" ]]; then
      fail extract_sink_skew "sink_skew records '$got', expected '$want'"
    elif ! "$planner" check --problem "$out/base/skew/problem" >"$out/base.skew.check.log" 2>&1; then
      fail extract_sink_skew "the planner refuses the problem (log $out/base.skew.check.log)"
    else
      pass extract_sink_skew
    fi
  else
    fail extract_sink_skew "extract failed (log $log)"
  fi

  # a negative skew, a skew at a corner the configuration lacks, a master
  # given at one corner only (the error names the missing key), and a skew
  # wider than the arcs' span of 20 ps
  full="toy_a,ff 7.25 toy_b,ss 15 toy_b,ff 9.5"
  for entry in "skew_negative toy_a,ss -3 toy_a,ss" "skew_corner toy_a,tt 5 toy_a,tt" \
      "skew_partial toy_b,ss 15 toy_a,ss" "skew_stale toy_a,ss 30 toy_a,ss"; do
    read -r name given value key <<<"$entry"
    if [[ $name == skew_partial ]]; then
      skew_config "$name" "$given" "$value"
    else
      skew_config "$name" "$given" "$value" $full
    fi
    log=$out/base.$name.extract.log
    mkdir -p "$out/base/$name"
    before=$(listing "$out/base/$name")
    $sinope extract -config "$out/base/$name.config.tcl" >"$log" 2>&1
    status=$?
    if [[ $status -ne 1 ]]; then
      fail "extract_$name" "exit status $status, expected 1 (log $log)"
    elif ! grep -q "^sinope error:.*internal_skew,$key" "$log"; then
      fail "extract_$name" "no 'sinope error:' line naming internal_skew,$key (log $log)"
    elif [[ $before != "$(listing "$out/base/$name")" ]]; then
      fail "extract_$name" "files written under $out/base/$name"
    else
      pass "extract_$name"
    fi
  done
else
  fail extract_sink_skew "no base toy"
fi

# Extract of a failing toy: status 1, a clear error, nothing written
expect_extract_error() {
  local name=$1 pattern=$2
  local config=$out/$name/toy.config.tcl log=$out/$name.extract.log
  if [[ -z ${built[$name]:-} ]]; then
    fail "extract_$name" "no $name toy"
    return
  fi
  mkdir -p "$out/$name/work"
  local before
  before=$(listing "$out/$name/work")
  $sinope extract -config "$config" -out "$out/$name/work/problem" >"$log" 2>&1
  local status=$?
  local after
  after=$(listing "$out/$name/work")
  if [[ $status -ne 1 ]]; then
    fail "extract_$name" "exit status $status, expected 1 (log $log)"
  elif ! grep -Eiq "^sinope error:.*($pattern)" "$log"; then
    fail "extract_$name" "no 'sinope error:' line matching '$pattern' (log $log)"
  elif [[ $before != "$after" ]]; then
    fail "extract_$name" "files written: $(diff <(echo "$before") <(echo "$after") | grep '^>' | tr '\n' ' ')"
  else
    pass "extract_$name"
  fi
}
echo "tcl: extract errors"
expect_extract_error no_arcs "clock_tree_path|clock-tree path|clock tree path"
expect_extract_error clock_gate "unsupported"

echo "tcl: extract with a top register"
if [[ -n ${built[top_register]:-} ]]; then
  log=$out/top_register.extract.log
  if $sinope extract -config "$out/top_register/toy.config.tcl" >"$log" 2>&1; then
    if report=$(python3 tests/tcl/check_extract.py "$out/top_register/work/problem" 1); then
      pass extract_top_register
    else
      fail extract_top_register "$report"
    fi
  else
    fail extract_top_register "extract failed (log $log)"
  fi
else
  fail extract_top_register "no top_register toy"
fi

# Replay cases. Row 178 of the toy (y 50.22) is an N row in the channel
# between the partitions, and x 30.024 = 2.16 + 516 sites of 0.054 um.
cases=$out/replay
rm -rf "$cases"
mkdir -p "$cases"
header="sinope-changes 1"
good_site="30.024 50.220 N"
write_changes() {
  local name=$1
  shift
  {
    echo "$header"
    echo "design toy_top"
    printf '%s\n' "$@"
  } >"$cases/$name.changes"
}

# the positive control: a list that must apply
write_changes good "add_net sinope_n0" "add_inst sinope_b0 BUFx4_ASAP7_75t_R $good_site" \
  "connect sinope_n0 sinope_b0 A"
# a plan followed by its delta: a cell added, then taken off its net and
# removed, and another added in its place
write_changes plan_and_delta "add_net sinope_n0" "add_inst sinope_b0 BUFx4_ASAP7_75t_R $good_site" \
  "connect sinope_n0 sinope_b0 A" "disconnect sinope_b0 A" "remove_inst sinope_b0" \
  "add_inst sinope_b1 BUFx4_ASAP7_75t_R $good_site" "connect sinope_n0 sinope_b1 A"
# line 6 fails after three good records
write_changes part_way "add_net sinope_n0" "add_inst sinope_b0 BUFx4_ASAP7_75t_R $good_site" \
  "connect sinope_n0 sinope_b0 A" "add_inst sinope_b1 NOSUCH_ASAP7_75t_R 35.012 50.220 N"
# line 6 names a rule the database does not have, which only the apply may find
write_changes part_way_rule "add_net sinope_n0" "add_inst sinope_b0 BUFx4_ASAP7_75t_R $good_site" \
  "connect sinope_n0 sinope_b0 A" "set_ndr sinope_n0 NOSUCH_RULE"
write_changes dont_touch_connect "add_inst sinope_b0 BUFx4_ASAP7_75t_R $good_site" \
  "connect clk_test sinope_b0 A"
write_changes dont_touch_disconnect "disconnect u_tm_inv A"
write_changes off_site "add_inst sinope_b0 BUFx4_ASAP7_75t_R 30.030 50.220 N"
write_changes off_row "add_inst sinope_b0 BUFx4_ASAP7_75t_R 30.024 50.300 N"
write_changes partition "add_inst sinope_b0 BUFx4_ASAP7_75t_R 23.760 29.160 N"
# x 16.038 = 2.16 + 257 sites, inside u_a0's 2 um halo and clear of u_a0
write_changes halo "add_inst sinope_b0 BUFx4_ASAP7_75t_R 16.038 29.160 N"
write_changes unknown_master "add_inst sinope_b0 NOSUCH_ASAP7_75t_R $good_site"
write_changes unlisted_master "add_inst sinope_b0 INVx1_ASAP7_75t_R $good_site"
write_changes no_prefix "add_inst u_extra BUFx4_ASAP7_75t_R $good_site"
write_changes overlap "add_inst sinope_b0 BUFx4_ASAP7_75t_R $good_site" \
  "add_inst sinope_b1 BUFx4_ASAP7_75t_R 30.078 50.220 N"

echo "tcl: replay"
if [[ -z ${built[base]:-} ]]; then
  fail replay "no base toy"
else
  base_db=$out/base/toy_top.odb
  if ! write_def "$base_db" "$cases/before.def"; then
    fail replay_setup "cannot write the DEF of the toy"
  fi

  # positive control
  cp "$base_db" "$cases/good.odb"
  log=$cases/good.log
  if $sinope replay -config "$out/base/toy.config.tcl" -db "$cases/good.odb" \
      -changes "$cases/good.changes" -out "$cases/good.out.odb" >"$log" 2>&1 &&
      write_def "$cases/good.out.odb" "$cases/good.def"; then
    # the new buffer is FIXED at (30024, 50220) and on its net
    if grep -Eq -- "- sinope_b0 BUFx4_ASAP7_75t_R .*\+ FIXED \( 30024 50220 \) N" "$cases/good.def" &&
        grep -Eq -- "- sinope_n0 .*\( sinope_b0 A \)" "$cases/good.def"; then
      pass replay_applies
    else
      fail replay_applies "sinope_b0 not FIXED at (30024 50220) on sinope_n0 in $cases/good.def"
    fi
  else
    fail replay_applies "replay of a good list failed (log $log)"
  fi

  # a delta after its plan, in one list
  cp "$base_db" "$cases/plan_and_delta.odb"
  log=$cases/plan_and_delta.log
  if $sinope replay -config "$out/base/toy.config.tcl" -db "$cases/plan_and_delta.odb" \
      -changes "$cases/plan_and_delta.changes" -out "$cases/plan_and_delta.out.odb" >"$log" 2>&1 &&
      write_def "$cases/plan_and_delta.out.odb" "$cases/plan_and_delta.def"; then
    if grep -Eq -- "- sinope_n0 .*\( sinope_b1 A \)" "$cases/plan_and_delta.def" &&
        ! grep -q -- "- sinope_b0 " "$cases/plan_and_delta.def"; then
      pass replay_plan_and_delta
    else
      fail replay_plan_and_delta "sinope_b1 not on sinope_n0, or sinope_b0 left, in $cases/plan_and_delta.def"
    fi
  else
    fail replay_plan_and_delta "replay of a plan and its delta failed (log $log)"
  fi

  # a failure part way leaves the database as it was, in place
  for name in part_way part_way_rule; do
    cp "$base_db" "$cases/$name.odb"
    log=$cases/$name.log
    $sinope replay -config "$out/base/toy.config.tcl" -db "$cases/$name.odb" \
      -changes "$cases/$name.changes" >"$log" 2>&1
    status=$?
    pattern="master|librar|unknown"
    [[ $name == part_way_rule ]] && pattern="rule|ndr"
    if [[ $status -ne 1 ]]; then
      fail "replay_$name" "exit status $status, expected 1 (log $log)"
    elif ! report=$(python3 tests/tcl/check_error.py "$log" "$cases/$name.changes" 6 "$pattern"); then
      fail "replay_$name" "$report (log $log)"
    elif ! write_def "$cases/$name.odb" "$cases/$name.def"; then
      fail "replay_$name" "cannot write the DEF after the replay"
    elif ! cmp -s "$cases/before.def" "$cases/$name.def"; then
      fail "replay_$name" "database changed: $(diff "$cases/before.def" "$cases/$name.def" | head -3 | tr '\n' ' ')"
    else
      pass "replay_$name"
    fi
  done

  # rows under the partitions, so that only the obstacle rule refuses a site there
  uncut_db=$cases/uncut.odb
  TEST_DB=$base_db TEST_OUT=$uncut_db timeout 300 openroad -exit -no_splash \
    tests/tcl/uncut_rows.tcl >"$cases/uncut.log" 2>&1 || fail replay_setup "cannot rebuild the rows"

  # A failure while the records are applied, after two of them and after
  # legalization, must be undone by the journal. The process dies without
  # writing its database, so only DEFs written inside the session, before the
  # records and after the failure, show the undo (the replay's test hooks).
  for after in 2 end; do
    name=apply_fails_$after
    cp "$base_db" "$cases/$name.odb"
    log=$cases/$name.log
    rm -f "$cases/$name.session".*.def
    SINOPE_TEST_FAIL_AFTER=$after SINOPE_TEST_DEF=$cases/$name.session \
      $sinope replay -config "$out/base/toy.config.tcl" -db "$cases/$name.odb" \
      -changes "$cases/good.changes" >"$log" 2>&1
    status=$?
    if [[ $status -ne 1 ]]; then
      fail "replay_$name" "exit status $status, expected 1 (log $log)"
    elif ! grep -q '^sinope error:' "$log"; then
      fail "replay_$name" "no 'sinope error:' line (log $log)"
    elif [[ ! -s $cases/$name.session.before.def || ! -s $cases/$name.session.after.def ]]; then
      fail "replay_$name" "the session wrote no DEF before and after the failure"
    elif ! cmp -s "$cases/$name.session.before.def" "$cases/$name.session.after.def"; then
      fail "replay_$name" "the session's database changed: $(diff "$cases/$name.session.before.def" "$cases/$name.session.after.def" | grep -c '^[<>]') lines differ"
    elif ! write_def "$cases/$name.odb" "$cases/$name.def" || ! cmp -s "$cases/before.def" "$cases/$name.def"; then
      fail "replay_$name" "the database file changed"
    else
      pass "replay_$name"
    fi
  done

  # each rejected list: status 1, its line named, no output, input untouched
  declare -A reason=([partition]="partition|u_a0" [halo]="halo|u_a0"
    [unknown_master]="master|librar|unknown" [unlisted_master]="trunk cell|listed|cells"
    [dont_touch_connect]="dont" [dont_touch_disconnect]="dont" [off_site]="site|grid"
    [off_row]="row|site" [no_prefix]="prefix" [overlap]="overlap|sinope_b0")
  for name in dont_touch_connect dont_touch_disconnect off_site off_row partition halo \
      unknown_master unlisted_master no_prefix overlap; do
    source_db=$base_db
    [[ $name == partition || $name == halo ]] && source_db=$uncut_db
    cp "$source_db" "$cases/$name.odb"
    before_sum=$(sha256sum <"$cases/$name.odb")
    lines=$(wc -l <"$cases/$name.changes")
    log=$cases/$name.log
    $sinope replay -config "$out/base/toy.config.tcl" -db "$cases/$name.odb" \
      -changes "$cases/$name.changes" -out "$cases/$name.out.odb" >"$log" 2>&1
    status=$?
    if [[ $status -ne 1 ]]; then
      fail "replay_$name" "exit status $status, expected 1 (log $log)"
    elif ! report=$(python3 tests/tcl/check_error.py "$log" "$cases/$name.changes" "$lines" \
        "${reason[$name]}"); then
      fail "replay_$name" "$report (log $log)"
    elif [[ -e $cases/$name.out.odb ]]; then
      fail "replay_$name" "an output database was written"
    elif [[ $(sha256sum <"$cases/$name.odb") != "$before_sum" ]]; then
      fail "replay_$name" "the input database changed"
    else
      pass "replay_$name"
    fi
  done
fi

# The whole tool on the toy: extract, characterize, plan, replay, the stock
# global route, then guide, whose guides must be exactly the planned boxes
echo "tcl: trunk build on the toy"
flow=$out/flow
config=$out/flow/toy.config.tcl
step_ok=0
if ! make_toy flow; then
  fail toy_flow "make_toy.tcl failed (log $out/flow.make.log)"
else
  step_ok=1
  for step in extract characterize plan; do
    if [[ $step_ok -eq 0 ]]; then
      fail "toy_$step" "not run, an earlier step failed"
      continue
    fi
    if $sinope $step -config "$config" >"$flow/$step.log" 2>&1; then
      pass "toy_$step"
    else
      fail "toy_$step" "$(grep -m3 '^sinope error:' "$flow/$step.log" | tr '\n' ' ')(log $flow/$step.log)"
      step_ok=0
    fi
  done
fi

# a top register on a trunk clock is left on its net and listed (the planner
# on the top_register toy's problem, with the flow toy's stage tables)
planner=${SINOPE_PLANNER:-$root/build/planner/sinope-plan}
register=$out/top_register/work
if [[ $step_ok -eq 1 && -s $register/problem ]]; then
  if "$planner" plan --problem "$register/problem" --stages "$flow/work/stages.ss" "$flow/work/stages.ff" \
      --plan "$register/plan" --changes "$register/changes" >"$register/plan.log" 2>&1; then
    if grep -Eq '^unbalanced [^ ]+ u_top_reg/CLK top_register' "$register/plan"; then
      pass toy_top_register_listed
    else
      fail toy_top_register_listed "the plan does not list u_top_reg/CLK with reason top_register"
    fi
  else
    fail toy_top_register_listed "the planner failed (log $register/plan.log)"
  fi
else
  fail toy_top_register_listed "not run, no stage tables or no top_register problem"
fi

# the toy's plan against the plan checker
if [[ $step_ok -eq 1 ]]; then
  python3 tests/synthetic/check_plan.py --name tcl.toy_check --problem "$flow/work/problem" \
    --plan "$flow/work/plan" --changes "$flow/work/changes" \
    --stages "$flow/work/stages.ss" "$flow/work/stages.ff" >"$flow/check.log" 2>&1
  sed -n '/^FAIL\|^  /p' "$flow/check.log" | head -40
  grep '^PASS ' "$flow/check.log"
  passed=$((passed + $(grep -c '^PASS ' "$flow/check.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$flow/check.log")))
else
  fail toy_plan "not checked, an earlier step failed"
fi

# A tree level one site apart passes level_exact, one nanometre more fails.
# The stage table gives pin centres, so the tolerance is one 0.054 um site.
echo "tcl: level_exact on the toy's plan one site and one site plus 1 nm apart"
if [[ $step_ok -eq 1 ]] && grep -q '^rows 0.270 0.054 ' "$flow/work/problem" &&
    grep -q '^gcell 0.570$' "$flow/work/problem"; then
  for entry in "toy_level_step 0.054 PASS" "toy_level_step_plus 0.055 FAIL"; do
    read -r name gap want <<<"$entry"
    if ! level=$(python3 tests/tcl/level_gap.py "$flow/work/plan" "$flow/$name.plan" "$gap" 2>&1); then
      fail "$name" "cannot make the plan copy: $level"
      continue
    fi
    python3 tests/synthetic/check_plan.py --name "$name" --problem "$flow/work/problem" \
      --plan "$flow/$name.plan" --changes "$flow/work/changes" \
      --stages "$flow/work/stages.ss" "$flow/work/stages.ff" >"$flow/$name.log" 2>&1
    got=$(sed -n "s/^\(PASS\|FAIL\) $name\.level_exact\b.*/\1/p" "$flow/$name.log")
    if [[ $got == "$want" ]]; then
      pass "$name"
    else
      fail "$name" "$level $gap um apart gives level_exact '${got:-nothing}', expected $want (log $flow/$name.log)"
    fi
  done
else
  fail toy_level_step "not run, no toy plan or the toy's grid is not 0.054, 0.270 and 0.570 um"
fi

# replay the planner's own change list
if [[ $step_ok -eq 1 ]]; then
  if $sinope replay -config "$config" -out "$flow/replayed.odb" >"$flow/replay.log" 2>&1 &&
      write_def "$flow/replayed.odb" "$flow/replayed.def"; then
    missing=0
    while read -r _ name master x y orient; do
      grep -q -- "- $name $master .*+ FIXED" "$flow/replayed.def" || missing=$((missing + 1))
    done < <(grep '^add_inst ' "$flow/work/changes")
    if [[ $missing -eq 0 ]]; then
      pass toy_replay
    else
      fail toy_replay "$missing added cells are not FIXED in $flow/replayed.def"
      step_ok=0
    fi
  else
    fail toy_replay "$(grep -m3 '^sinope error:' "$flow/replay.log" | tr '\n' ' ')(log $flow/replay.log)"
    step_ok=0
  fi
else
  fail toy_replay "not run, an earlier step failed"
fi

# global route, guide, and compare the guides with the plan
if [[ $step_ok -eq 1 ]] && TEST_DB=$flow/replayed.odb TEST_OUT=$flow/routed.odb timeout 600 \
    openroad -exit -no_splash tests/tcl/global_route.tcl >"$flow/global_route.log" 2>&1; then
  if $sinope guide -config "$config" -db "$flow/routed.odb" -out "$flow/guided.odb" \
      >"$flow/guide.log" 2>&1; then
    nets=$(awk '$1 == "add_guide" { print $2 }' "$flow/work/changes" | sort -u | tr '\n' ' ')
    awk '$1 == "add_guide" { printf "%s %s %.3f %.3f %.3f %.3f\n", $2, $3, $4, $5, $6, $7 }' \
      "$flow/work/changes" | sort -u >"$flow/planned.guides"
    if TEST_DB=$flow/guided.odb TEST_OUT=$flow/written.guides TEST_NETS=$nets timeout 300 \
        openroad -exit -no_splash tests/tcl/dump_guides.tcl >"$flow/dump.log" 2>&1; then
      sort -u -o "$flow/written.guides" "$flow/written.guides"
      if report=$(python3 tests/tcl/compare_guides.py "$flow/planned.guides" "$flow/written.guides"); then
        pass toy_guide
      else
        fail toy_guide "guides in the database disagree with the plan"$'\n'"$report"
      fi
    else
      fail toy_guide "cannot read the guides back (log $flow/dump.log)"
    fi
  else
    fail toy_guide "$(grep -m3 '^sinope error:' "$flow/guide.log" | tr '\n' ' ')(log $flow/guide.log)"
  fi
elif [[ $step_ok -eq 1 ]]; then
  fail toy_guide "the stock global route failed (log $flow/global_route.log)"
else
  fail toy_guide "not run, an earlier step failed"
fi

# The mixed toy through the whole tool: partitions off any grid in all four
# orientations, a narrow channel, a block footprint and a trunk-layer
# blockage, each checked against the database
echo "tcl: trunk build on the mixed toy"
mixed=$out/mixed
mixed_config=$mixed/toy.config.tcl
mixed_ok=0
if ! make_toy mixed -mixed 1; then
  fail mixed_extract "make_toy.tcl failed (log $out/mixed.make.log)"
else
  mixed_ok=1
  for step in extract characterize plan; do
    if [[ $mixed_ok -eq 0 ]]; then
      fail "mixed_$step" "not run, an earlier step failed"
    elif $sinope $step -config "$mixed_config" >"$mixed/$step.log" 2>&1; then
      pass "mixed_$step"
    else
      fail "mixed_$step" "$(grep -m3 '^sinope error:' "$mixed/$step.log" | tr '\n' ' ')(log $mixed/$step.log)"
      mixed_ok=0
    fi
  done
fi

# Adds the PASS and FAIL lines of a checker's log to the counts
count_checks() {
  sed -n '/^FAIL\|^  /p' "$1" | head -40
  grep '^PASS ' "$1"
  passed=$((passed + $(grep -c '^PASS ' "$1")))
  failed=$((failed + $(grep -c '^FAIL ' "$1")))
}

dump_layout() {
  TEST_DB=$1 TEST_OUT=$2 TEST_PREFIX=sinope_ timeout 300 openroad -exit -no_splash \
    tests/tcl/dump_layout.tcl >"$2.log" 2>&1 && [[ -s $2 ]]
}

# replay, the stock global route and guide, as on the first toy
mixed_work=$mixed/work
if [[ $mixed_ok -eq 1 ]]; then
  python3 tests/synthetic/check_plan.py --name tcl.mixed_check --problem "$mixed_work/problem" \
    --plan "$mixed_work/plan" --changes "$mixed_work/changes" \
    --stages "$mixed_work/stages.ss" "$mixed_work/stages.ff" >"$mixed/check.log" 2>&1
  count_checks "$mixed/check.log"
  if $sinope replay -config "$mixed_config" -out "$mixed/replayed.odb" >"$mixed/replay.log" 2>&1; then
    pass mixed_replay
  else
    fail mixed_replay "$(grep -m3 '^sinope error:' "$mixed/replay.log" | tr '\n' ' ')(log $mixed/replay.log)"
    mixed_ok=0
  fi
else
  fail mixed_replay "not run, an earlier step failed"
fi
if [[ $mixed_ok -eq 1 ]] && TEST_DB=$mixed/replayed.odb TEST_OUT=$mixed/routed.odb timeout 600 \
    openroad -exit -no_splash tests/tcl/global_route.tcl >"$mixed/global_route.log" 2>&1; then
  if $sinope guide -config "$mixed_config" -db "$mixed/routed.odb" -out "$mixed/guided.odb" \
      >"$mixed/guide.log" 2>&1; then
    nets=$(awk '$1 == "add_guide" { print $2 }' "$mixed_work/changes" | sort -u | tr '\n' ' ')
    awk '$1 == "add_guide" { printf "%s %s %.3f %.3f %.3f %.3f\n", $2, $3, $4, $5, $6, $7 }' \
      "$mixed_work/changes" | sort -u >"$mixed/planned.guides"
    if TEST_DB=$mixed/guided.odb TEST_OUT=$mixed/written.guides TEST_NETS=$nets timeout 300 \
        openroad -exit -no_splash tests/tcl/dump_guides.tcl >"$mixed/dump.log" 2>&1; then
      sort -u -o "$mixed/written.guides" "$mixed/written.guides"
      if report=$(python3 tests/tcl/compare_guides.py "$mixed/planned.guides" "$mixed/written.guides"); then
        pass mixed_guide
      else
        fail mixed_guide "guides in the database disagree with the plan"$'\n'"$report"
      fi
    else
      fail mixed_guide "cannot read the guides back (log $mixed/dump.log)"
    fi
  else
    fail mixed_guide "$(grep -m3 '^sinope error:' "$mixed/guide.log" | tr '\n' ' ')(log $mixed/guide.log)"
  fi
elif [[ $mixed_ok -eq 1 ]]; then
  fail mixed_guide "the stock global route failed (log $mixed/global_route.log)"
else
  fail mixed_guide "not run, an earlier step failed"
fi

# The extract and the plan against the database: ports where their
# orientation puts them, every port balanced, no route across a routing
# blockage on its layer, no cell on a blocked or halo site, the replayed
# cells as planned, and a port reached through the narrow channel
checker=tests/tcl/check_mixed.py
if [[ $mixed_ok -eq 1 ]] && dump_layout "$mixed/toy_top.odb" "$mixed/start.layout" &&
    dump_layout "$mixed/replayed.odb" "$mixed/replayed.layout"; then
  inputs=(--layout "$mixed/start.layout" --lef "$mixed/toy.lef" --stages "$mixed_work/stages.ss" "$mixed_work/stages.ff")
  python3 "$checker" --name tcl.mixed "${inputs[@]}" --replayed "$mixed/replayed.layout" \
    --problem "$mixed_work/problem" --plan "$mixed_work/plan" >"$mixed/mixed.log" 2>&1
  count_checks "$mixed/mixed.log"

  # Each check fails on a spoiled copy: the R180 port where an R0 instance has
  # its pin, a port predicted late by twice the fast corner's 3 ps limit, a
  # port listed unbalanced, an M6 piece across the trunk-layer blockage
  # (x 18 to 28 um, y 38 to 44.4 um), the node nearest the footprint moved
  # into its blockage (x 55 to 77 um, y 2.16 to 30 um), and the port that
  # opens into the narrow channel left on its root net.
  bad=$mixed/bad
  mkdir -p "$bad"
  for entry in \
      "ports problem sink u_a1/clk 18.0 27.372 W|ports|side W, the database gives E" \
      "late plan latency u_b1/clk func ff 6|balanced|u_b1/clk func ff: latency" \
      "listed plan unbalanced u_b1/clk final_out_of_range|balanced|u_b1/clk unbalanced" \
      "crossing plan segment u_b0/clk M6 20 41 30 41|route_blockages|crosses the routing blockage" \
      "blocked_site plan into $mixed_work/problem 55 2.16 77 30|cell_sites|overlaps the placement blockage" \
      "moved_cell plan into $mixed_work/problem 55 2.16 77 30|replayed_cells|replayed as" \
      "no_narrow plan drop u_b0/clk|narrow_channel|no port's planned way"; do
    IFS="|" read -r spoil check pattern <<<"$entry"
    read -r name kind operation arguments <<<"$spoil"
    copy=$bad/$name.$kind
    log=$bad/$name.log
    spoiled=(--problem "$mixed_work/problem" --plan "$mixed_work/plan")
    [[ $kind == problem ]] && spoiled[1]=$copy
    [[ $kind == plan ]] && spoiled[3]=$copy
    if ! python3 tests/tcl/bad_copy.py "$operation" "$mixed_work/$kind" "$copy" $arguments >"$log" 2>&1; then
      fail "mixed_bad_$name" "cannot spoil the $kind (log $log)"
      continue
    fi
    python3 "$checker" --name "bad_$name" --checks "$check" "${inputs[@]}" \
      --replayed "$mixed/replayed.layout" "${spoiled[@]}" >>"$log" 2>&1
    if grep -q "^FAIL bad_$name\.$check:" "$log" && grep -qF -- "$pattern" "$log"; then
      pass "mixed_bad_$name"
    else
      fail "mixed_bad_$name" "the $check check does not find '$pattern' in a spoiled copy (log $log)"
    fi
  done
else
  fail mixed_checks "not run, an earlier step failed or the layout was not dumped"
fi

# The obstacles lengthen the shortest channel path from each root to two
# ports, and on the same toy without them to none
echo "tcl: channel paths of the mixed toy with and without its obstacles"
paths() {
  PATHS_ROOTS="u_clk_mux/Y u_div_buf/Y" timeout 300 flow/top/channel_paths.sh "$1" 2 >"$2" 2>&1
}
if [[ ! -s $mixed/toy_top.odb ]]; then
  fail mixed_paths "no mixed toy"
elif paths "$mixed/toy_top.odb" "$mixed/paths.log"; then
  pass mixed_paths
else
  fail mixed_paths "fewer than two ports lengthened from a root, or no result (log $mixed/paths.log)"
fi
if ! make_toy mixed_plain -mixed 1 -obstacles 0; then
  fail mixed_paths_plain "make_toy.tcl failed (log $out/mixed_plain.make.log)"
elif paths "$out/mixed_plain/toy_top.odb" "$out/mixed_plain/paths.log"; then
  fail mixed_paths_plain "passes without the obstacles (log $out/mixed_plain/paths.log)"
elif grep -q "fewer than 2 ports lengthened" "$out/mixed_plain/paths.log"; then
  pass mixed_paths_plain
else
  fail mixed_paths_plain "failed for another reason than the lengths (log $out/mixed_plain/paths.log)"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
