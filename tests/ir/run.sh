#!/usr/bin/env bash
# Static IR drop checks of the reduced chip
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=chip_small
partition=fft_small
trunk=build/trunk/$design
baseline=build/baseline/$design/run1
work=$(mktemp -d "${TMPDIR:-/tmp}/ir_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() { echo "PASS ir.$1"; passed=$((passed + 1)); }
fail() { echo "FAIL ir.$1: $2"; failed=$((failed + 1)); }

# Read the verdict and drops of a figures file written by the flow
figures() {
  local label=$1 file=$2
  if [[ ! -s $file ]]; then
    fail "$label" "no $file"
    return
  fi
  grep -E '^(power|drop) ' "$file" | sed "s/^/  $label: /"
  if [[ $(grep -c '^drop V[DS][DS] ' "$file") -ne 2 ]]; then
    fail "$label" "expected drops on VDD and VSS in $file"
  elif grep -qx 'verdict met' "$file"; then
    pass "$label"
  else
    fail "$label" "$(grep '^verdict' "$file" || echo 'no verdict') in $file"
  fi
}

# Run a check on a damaged input and expect it to stop with a message
expect_failure() {
  local label=$1 message=$2 log=$work/$1.log
  shift 2
  if "$@" >"$log" 2>&1; then
    fail "$label" "the check passed"
  elif grep -q -E -- "$message" "$log"; then
    pass "$label"
    echo "  $(grep -m1 -E -- "$message" "$log")"
  else
    fail "$label" "stopped without '$message'"
    tail -5 "$log" | sed 's/^/  /'
  fi
}

# Run a check on good inputs and expect it to pass
expect_success() {
  local label=$1 log=$work/$1.log
  shift
  if "$@" >"$log" 2>&1; then
    pass "$label"
  else
    fail "$label" "the check failed on good inputs"
    tail -5 "$log" | sed 's/^/  /'
  fi
}

# Remove the supply pins of a database
strip_pins() {
  cat >"$work/strip.tcl" <<'EOF'
read_db $::env(IN)
set net [[ord::get_db_block] findNet VDD]
foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
write_db $::env(OUT)
EOF
  IN=$1 OUT=$2 openroad -no_splash -exit "$work/strip.tcl" >"$work/strip.log" 2>&1
}

# Figures of every check in the flow
echo "ir: checking the reduced chip's trunk and baseline"
make --no-print-directory -k ir-trunk-small ir-baseline-small >"$work/checks.log" 2>&1 || true
echo "ir: figures of the flow's checks"
figures partition_fft_small build/part/fft_small/ir.txt
figures partition_fec_small build/part/fec_small/ir.txt
figures trunk "$trunk/ir.txt"
figures baseline "$baseline/ir.txt"

# Partition check on damaged inputs
echo "ir: partition check of $partition on damaged inputs"
export_dir=build/part/$partition/export
partition_check() {
  IR_DESIGN=$partition IR_LIBS="$libs" IR_SUPPLY=$supply IR_SHARE=$1 IR_PIN_LAYER=M7 \
  IR_ODB=$2 IR_SPEF=$3 IR_SDC=$export_dir/$partition.sdc IR_OUT=$work/$4.txt \
    openroad -no_splash -exit flow/partition/ir.tcl
}
libs=$(make --no-print-directory partition-setting-$partition SETTING=SS_LIB_FILES)
supply=$(make --no-print-directory partition-setting-$partition SETTING=WC_VOLTAGE)
odb=$export_dir/$partition.odb
spef=$export_dir/$partition.spef
expect_success partition_good partition_check 4 "$odb" "$spef" good
expect_failure partition_small_share "static drop over the 0.01 % share" partition_check 0.01 "$odb" "$spef" small_share
grep -q '^verdict missed$' "$work/small_share.txt" 2>/dev/null \
  && pass partition_small_share_verdict || fail partition_small_share_verdict "no 'verdict missed' line"
expect_failure partition_no_spef "cannot read .*missing.spef" partition_check 4 "$odb" "$work/missing.spef" no_spef
if strip_pins "$odb" "$work/$partition.no_pins.odb"; then
  expect_failure partition_no_pins "net VDD has no pins on M7" partition_check 4 "$work/$partition.no_pins.odb" "$spef" no_pins
else
  fail partition_no_pins "cannot write a database without pins (log $work/strip.log)"
fi

# Top check on damaged inputs
echo "ir: top check of $design on damaged inputs"
expect_failure top_small_share "static drop over the 0.01 % share" \
  flow/top/ir.sh $design "$trunk/final" "$work/top_small_share.txt" 0.01

# a partition root without fec_small's figures
mkdir -p "$work/part/fft_small" "$work/part/fec_small"
for name in fft_small fec_small; do ln -s "$root/build/part/$name/export" "$work/part/$name/export"; done
cp build/part/fft_small/ir.txt "$work/part/fft_small/ir.txt"
expect_failure top_no_partition_figures "missing .*fec_small/ir.txt" \
  flow/top/ir.sh $design "$trunk/final" "$work/top_no_figures.txt" 1 "$work/part"

# figures without a power line, and figures over the share
sed '/^power /d' build/part/fec_small/ir.txt >"$work/part/fec_small/ir.txt"
expect_failure top_no_partition_power "no power in mW in .*fec_small/ir.txt" \
  flow/top/ir.sh $design "$trunk/final" "$work/top_no_power.txt" 1 "$work/part"
sed 's/^verdict met$/verdict missed/' build/part/fec_small/ir.txt >"$work/part/fec_small/ir.txt"
expect_failure top_partition_missed "fec_small/ir.txt has no 'verdict met' line" \
  flow/top/ir.sh $design "$trunk/final" "$work/top_missed.txt" 1 "$work/part"

# a final folder without its SPEF
mkdir -p "$work/no_spef"
ln -s "$root/$trunk/final/top.odb" "$work/no_spef/top.odb"
expect_failure top_no_spef "cannot read .*no_spef/top.spef" \
  flow/top/ir.sh $design "$work/no_spef" "$work/top_no_spef.txt" 1

# a top database without its M8 supply pins
mkdir -p "$work/no_pins"
ln -s "$root/$trunk/final/top.spef" "$work/no_pins/top.spef"
if strip_pins "$trunk/final/top.odb" "$work/no_pins/top.odb"; then
  expect_failure top_no_pins "net VDD has no pins on M8" \
    flow/top/ir.sh $design "$work/no_pins" "$work/top_no_pins.txt" 1
else
  fail top_no_pins "cannot write a database without pins (log $work/strip.log)"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
