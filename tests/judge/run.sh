#!/usr/bin/env bash
# Judge tests on bad input
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
design=${1:-chip_small}
final=${2:-build/baseline/chip_small/run1/final}
work=build/judge/tests
here=tests/judge
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

# Field of the first record that starts with the given words
field() {
  local file=$1 index=$2; shift 2
  awk -v key="$*" -v index_=$index 'index($0, key " ") == 1 { print $index_; exit }' "$file"
}

run_audit() {
  local case=$1
  JUDGE_DESIGN=trunk_case JUDGE_FINAL=$case/final JUDGE_PARTITIONS=case_part \
    JUDGE_SDCS=$case/trunk_case.func.sdc JUDGE_OUT=$case/audit \
    openroad -no_init -no_splash -exit judge/audit.tcl > "$case/audit.log" 2>&1
}

# Audit a symmetric trunk and three broken copies of it
echo "== structure audit on a routed trunk case"
for variant in good mixed long edge deep; do
  case=$work/case_$variant
  if ! CASE_OUT=$case CASE_VARIANT=$variant openroad -no_init -no_splash -exit \
       $here/trunk_case.tcl > "$work/case_$variant.log" 2>&1; then
    fail "case $variant" "the case could not be written, see $work/case_$variant.log"
    continue
  fi
  if ! run_audit "$case"; then
    fail "audit $variant" "the audit failed, see $case/audit.log"
    continue
  fi
  report=$case/audit/audit.txt
  structure=$(field "$report" 7 structure clk)
  spread=$(field "$report" 4 spread clk)
  case $variant in
    good)
      [[ $structure == met && $spread == met ]] && pass "audit accepts a symmetric trunk" \
        || fail "audit good" "structure $structure, spread $spread"
      mismatch=0
      while read -r _ net load length; do
        got=$(awk -v load="$load" '$1 == "branch" && $6 == load { print $7 }' "$report")
        [[ -z $got || $got == "$length" ]] || { mismatch=1; echo "    $load: routed $got, drawn $length"; }
      done < "$case/expected.txt"
      (( mismatch == 0 )) && pass "audit measures routed branch lengths as drawn" \
        || fail "audit lengths" "routed lengths differ from the drawn ones"

      # the two level-3 drivers' mean branch lengths, from the drawn wires
      drawn=$(awk '$2 == "n_l2a" { a += $4; na++ } $2 == "n_l2b" { b += $4; nb++ }
        END { if (na && nb) { d = a / na - b / nb; printf "%.3f", d < 0 ? -d : d } }' "$case/expected.txt")
      audited=$(field "$report" 6 drivers clk 3)
      if [[ -z $drawn || -z $audited ]]; then
        fail "audit drivers" "no driver split of level 3 (drawn '${drawn}', audited '${audited}')"
      elif awk -v a="$audited" -v b="$drawn" 'BEGIN { exit !(a - b < 0.0015 && b - a < 0.0015) }'; then
        pass "audit splits a level by driver as drawn ($audited um between the drivers' means)"
      else
        fail "audit drivers" "driver means $audited um apart in the audit, $drawn um as drawn"
      fi
      ;;
    mixed)
      [[ $structure == missed ]] && grep -q "^level clk 2 .*,.*" "$report" \
        && pass "audit rejects two cells on one level" \
        || fail "audit mixed" "structure $structure"
      ;;
    long)
      [[ $spread == missed && $structure == met ]] && pass "audit rejects a level spread over 5%" \
        || fail "audit long" "structure $structure, spread $spread"
      ;;
    edge)
      [[ $spread == missed && $structure == met ]] && grep -q "^spread clk 5.0017 missed" "$report" \
        && pass "audit rejects a level spread of 5.0017%, which rounds to 5.00%" \
        || fail "audit edge" "structure $structure, spread $spread: $(grep '^spread' "$report")"
      ;;
    deep)
      [[ $structure == missed && $(field "$report" 5 structure clk) == no ]] \
        && pass "audit rejects paths with different level counts" \
        || fail "audit deep" "structure $structure"
      ;;
  esac
done

# Break a wire so that the audit cannot measure a branch
case=$work/case_good
cp "$case/final/top.odb" "$work/open.odb"
cat > "$work/open.tcl" <<EOF
read_db $work/open.odb
set net [[ord::get_db_block] findNet n_l1]
odb::dbWire_destroy [\$net getWire]
write_db $work/case_open/final/top.odb
EOF
mkdir -p "$work/case_open/final"
cp "$case/trunk_case.func.sdc" "$work/case_open/"
if openroad -no_init -no_splash -exit "$work/open.tcl" > "$work/open.log" 2>&1; then
  if run_audit "$work/case_open"; then
    fail "audit unrouted" "the audit passed a trunk net with no wire"
  elif grep -q "has no routed wire" "$work/case_open/audit.log"; then
    pass "audit fails on an unrouted trunk net"
  else
    fail "audit unrouted" "unexpected message, see $work/case_open/audit.log"
  fi
else
  fail "audit unrouted" "could not remove the wire, see $work/open.log"
fi

# Compare against a baseline
echo "== relative bars"
base=$work/compare_base.txt
cat > "$base" <<'EOF'
judge 1
design trunk_case
cross_paths func ss setup 10 2 -12.00 -20.00
other func ss setup 5
other func ss hold 3
area 1000.000 10.000 990.000 100
end
EOF
sed 's/-12.00 -20.00/-12.00 -19.00/; s/hold 3/hold 4/; s/1000.000/1015.000/' "$base" > "$work/compare_ok.txt"
sed 's/hold 3/hold 2/' "$base" > "$work/compare_second.txt"
sed 's/-12.00 -20.00/-30.00 -45.00/' "$base" > "$work/compare_tns.txt"
sed 's/setup 5/setup 9/' "$base" > "$work/compare_other.txt"
sed 's/1000.000/1030.000/' "$base" > "$work/compare_area.txt"
head -n 4 "$base" > "$work/compare_cut.txt"
out=$(judge/compare.sh "$base" "$work/compare_ok.txt" "$work/compare_second.txt")
[[ $(awk '$1 == "verdict" { print $2 }' <<< "$out") == met ]] \
  && pass "compare accepts a run within the bars and the rerun noise" \
  || { fail "compare ok" "expected met"; echo "$out"; }
for kind in tns other area; do
  out=$(judge/compare.sh "$base" "$work/compare_$kind.txt" "$work/compare_second.txt")
  [[ $(awk '$1 == "verdict" { print $2 }' <<< "$out") == missed ]] \
    && pass "compare rejects a worse $kind" || { fail "compare $kind" "expected missed"; echo "$out"; }
done
if judge/compare.sh "$base" "$work/compare_cut.txt" > /dev/null 2>&1; then
  fail "compare cut" "a judge report with no end record was accepted"
else
  pass "compare fails on a cut-short judge report"
fi

# Count violations as sta does, and refuse a count that differs from sta's
echo "== violation count"
cat > "$work/count.tcl" <<'EOF'
set judge_label judge
source judge/checks.tcl
foreach {slack expected} {-3.371275 1 -0.001 1 -0.000333 0 0 0 0.25 0} {
  puts "slack $slack [slack_violates $slack] $expected"
}
check_violation_count hold 207 207
puts "equal counts accepted"
check_violation_count hold 208 207
puts "unequal counts accepted"
EOF
tclsh "$work/count.tcl" > "$work/count.log" 2>&1
status=$?
wrong=$(awk '$1 == "slack" && $3 != $4' "$work/count.log")
[[ -z $wrong ]] && grep -q "^slack" "$work/count.log" \
  && pass "judge counts a slack within 1e-15 s of zero as met, as sta does" \
  || fail "slack rule" "$(cat "$work/count.log")"
if [[ $status -ne 0 ]] && grep -q "equal counts accepted" "$work/count.log" \
   && grep -q "hold violations found (208) disagree with sta's count (207)" "$work/count.log"; then
  pass "judge refuses a violation count that differs from sta's"
else
  fail "count refusal" "status $status, see $work/count.log"
fi

# Judge the chip once, then break its inputs one at a time
echo "== flat timing on $design"
export JUDGE_MODES=func JUDGE_CORNERS=ss
good=$work/chip_good
if [[ ! -s $final/top.odb ]]; then
  fail "chip" "no routed top in $final, so the chip tests cannot run"
elif ! judge/judge.sh "$design" "$final" "$good" > "$work/chip_good.log" 2>&1; then
  fail "chip judge" "the judge failed on the unmodified chip, see $work/chip_good.log"
else
  pass "judge runs on the unmodified $design"

  # Missing record, unreadable number and cut-short report
  for damage in section number cut; do
    copy=$work/chip_$damage
    cp -r "$good" "$copy"
    case $damage in
      section) sed -i '/^cross_paths hold/d' "$copy/func_ss.txt" ;;
      number) sed -i 's/^\(skew func ss all\) [^ ]*/\1 12..5/' "$copy/func_ss.txt" ;;
      cut) sed -i '/^end$/d' "$copy/audit.txt" ;;
    esac
    if tclsh judge/report.tcl "$copy" "$design" "$final" func ss > "$copy/report.log" 2>&1; then
      fail "report $damage" "the damaged report was accepted"
    else
      pass "report fails on a damaged report ($damage): $(tail -n 1 "$copy/report.log")"
    fi
  done

  # Missing partition view
  parts=$work/parts
  for partition in $(awk '$1 == "instance" { print $5 }' "$good/judge.txt" | sort -u); do
    mkdir -p "$parts/$partition/export"
    for view in "${JUDGE_PART_ROOT:-build/part}/$partition/export/"*; do
      ln -s "$(realpath "$view")" "$parts/$partition/export/$(basename "$view")"
    done
  done
  victim=$(ls "$parts" | head -n 1)
  rm "$parts/$victim/export/$victim.spef" || fail "missing view" "$victim.spef was not there to remove"
  if JUDGE_PART_ROOT=$parts judge/judge.sh "$design" "$final" "$work/chip_view" > "$work/chip_view.log" 2>&1; then
    fail "missing view" "the judge passed without $victim.spef"
  elif grep -q "missing partition view" "$work/chip_view.log"; then
    pass "judge fails on a missing partition view"
  else
    fail "missing view" "unexpected message, see $work/chip_view.log"
  fi

  # Partition SPEF of the other partition
  other=$(ls "$parts" | tail -n 1)
  ln -s "$(realpath "${JUDGE_PART_ROOT:-build/part}/$other/export/$other.spef")" "$parts/$victim/export/$victim.spef"
  if JUDGE_PART_ROOT=$parts judge/judge.sh "$design" "$final" "$work/chip_spef" > "$work/chip_spef.log" 2>&1; then
    fail "wrong SPEF" "the judge passed with $other.spef read for $victim"
  elif grep -Eq "driven nets have no parasitics|partly annotated nets" "$work/chip_spef.log"; then
    pass "judge fails when a partition SPEF leaves nets unannotated"
  else
    fail "wrong SPEF" "unexpected message, see $work/chip_spef.log"
  fi

  # Failing timing process
  sdcs=$work/sdc
  mkdir -p "$sdcs"
  for mode in func test; do
    cp "${JUDGE_SDC_DIR:-constraints}/$design.$mode.sdc" "$sdcs/"
  done
  echo "set_clock_latencyy 20 [all_clocks]" >> "$sdcs/$design.func.sdc"
  if JUDGE_SDC_DIR=$sdcs judge/judge.sh "$design" "$final" "$work/chip_sdc" > "$work/chip_sdc.log" 2>&1; then
    fail "bad SDC" "the judge passed with an SDC that does not read"
  elif grep -q "timing_func_ss failed" "$work/chip_sdc.log"; then
    pass "judge fails when a timing process fails"
  else
    fail "bad SDC" "unexpected message, see $work/chip_sdc.log"
  fi

  # Slow down the trunk net of one instance
  instance=$(awk '$1 == "instance" { print $4; exit }' "$good/judge.txt")
  pin=${JUDGE_TEST_CLOCK_PIN:-clk}
  shifted=$work/shifted_final
  mkdir -p "$shifted"
  ln -s "$(realpath "$final/top.odb")" "$shifted/top.odb"
  ln -s "$(realpath "$final/top.v")" "$shifted/top.v"
  if ! tclsh $here/shift_spef.tcl "$final/top.spef" "$shifted/top.spef" "$instance:$pin" 100 > "$work/shift.log" 2>&1; then
    fail "shifted SPEF" "could not shift the net to $instance:$pin, see $work/shift.log"
  elif ! judge/judge.sh "$design" "$shifted" "$work/chip_shifted" > "$work/chip_shifted.log" 2>&1; then
    fail "shifted SPEF" "the judge failed, see $work/chip_shifted.log"
  else
    report=$work/chip_shifted/judge.txt
    before=$(awk -v i="$instance" '$1 == "instance" && $4 == i { print $10 }' "$good/judge.txt")
    after=$(awk -v i="$instance" '$1 == "instance" && $4 == i { print $10 }' "$report")
    bar=$(awk '$1 == "skew" { print $6 }' "$report")
    skew=$(awk '$1 == "bar" && $2 == "skew" { print $6 }' "$report")
    slew=$(awk '$1 == "bar" && $2 == "trunk_slew" { print $6 }' "$report")
    echo "    $instance latency $before ps before, $after ps after, bar $bar ps"
    [[ $skew == missed ]] && awk -v a="$after" -v b="$before" -v c="$bar" 'BEGIN { exit !(a - b > c) }' \
      && pass "judge reports the skew bar missed when one instance is late" \
      || fail "shifted skew" "skew bar $skew"
    [[ $slew == missed ]] && pass "judge reports a slew violation on the slowed trunk net" \
      || fail "shifted slew" "trunk slew bar $slew"
  fi

  # Swap one trunk cell of a level that has two or more cells
  level=$(awk '$1 == "structure" { depth[$2] = $4 }
               $1 == "level" { line[++n] = $0 }
               END { for (i = 1; i <= n; i++) { split(line[i], f, " ")
                       if (f[5] >= 2 && f[3] <= depth[f[2]]) { print f[2], f[3]; exit } } }' "$good/audit.txt")
  if [[ -z $level ]]; then
    echo "NOT APPLICABLE audit cell swap on $design: no shared level has two cells (covered by the trunk case)"
  else
    read -r clock index <<< "$level"
    node=$(awk -v c="$clock" -v i="$index" '$1 == "branch" && $2 == c && $3 == i { print $6; exit }' "$good/audit.txt")
    swapped=$work/swapped_final
    mkdir -p "$swapped"
    cat > "$work/swap.tcl" <<EOF
read_db $final/top.odb
read_lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
set inst [[ord::get_db_block] findInst [lindex [split $node /] 0]]
set name [[\$inst getMaster] getName]
regsub {_(R|SL)\$} \$name _L other
if {\$other eq \$name} { regsub {_L\$} \$name _R other }
set master [[ord::get_db] findMaster \$other]
if {\$master eq "NULL"} { error "no master \$other" }
\$inst swapMaster \$master
puts "swapped [\$inst getName] from \$name to \$other"
write_db $swapped/top.odb
EOF
    if ! openroad -no_init -no_splash -exit "$work/swap.tcl" > "$work/swap.log" 2>&1; then
      fail "audit swap" "could not swap the cell, see $work/swap.log"
    else
      sdcs_good="${JUDGE_SDC_DIR:-constraints}/$design.func.sdc ${JUDGE_SDC_DIR:-constraints}/$design.test.sdc"
      JUDGE_DESIGN=$design JUDGE_FINAL=$swapped JUDGE_PARTITIONS="$(awk '$1 == "instance" { print $5 }' "$good/judge.txt" | sort -u | xargs)" \
        JUDGE_SDCS="$sdcs_good" JUDGE_OUT=$work/chip_swapped \
        openroad -no_init -no_splash -exit judge/audit.tcl > "$work/chip_swapped.log" 2>&1
      result=$(awk -v c="$clock" '$1 == "structure" && $2 == c { print $7 }' "$work/chip_swapped/audit.txt" 2>/dev/null)
      [[ $result == missed ]] && pass "audit rejects a swapped cell on level $index of $clock ($(tail -n 1 "$work/swap.log"))" \
        || fail "audit swap" "structure $result after the swap"
    fi
  fi
fi

# Break the routed top three ways for the sign-off checks
echo "== sign-off checks on $design"
config=${SIGNOFF_CONFIG:-signoff/$design.toml}
if [[ ! -s $final/top.odb ]]; then
  fail "sign-off" "no routed top in $final"
elif [[ ! -f $config ]]; then
  fail "sign-off" "no configuration $config"
else
  for damage in placement routing equiv; do
    broken=$work/broken_$damage
    if ! BREAK_DAMAGE=$damage BREAK_IN=$final BREAK_OUT=$broken \
         openroad -no_init -no_splash -exit $here/break_top.tcl > "$work/break_$damage.log" 2>&1; then
      fail "sign-off $damage" "could not break the top, see $work/break_$damage.log"
      continue
    fi
    what=$(tail -n 1 "$work/break_$damage.log")
    if judge/signoff.sh "$design" test "$broken" "$damage" > "$work/signoff_$damage.log" 2>&1; then
      fail "sign-off $damage" "signoff passed a broken top ($what)"
    else
      pass "sign-off $damage fails on a broken top ($what)"
    fi
  done
fi

echo "judge tests: $passed passed, $failed failed"
(( failed == 0 ))
