#!/usr/bin/env bash
# FEC smoke test
set -euo pipefail

wrapper=${1:?usage: tests/run_fec_smoke.sh fec_part|fec_small}
case $wrapper in
  fec_part|fec_small) ;;
  *) echo "run_fec_smoke: unknown wrapper $wrapper" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${FEC_RTL:-$root/rtl/fec}
out=$root/build/sim/fec/$wrapper
mkdir -p "$out"

# generate vectors with the reference model
echo "run_fec_smoke: vectors for $wrapper"
python3 "$root/tests/models/fec_model.py" --wrapper "$wrapper" --out "$out" \
  --frames "${FEC_FRAMES:-64}" --seed "${FEC_SEED:-1}"

# compile the benches with the simulation models of the macros
echo "run_fec_smoke: compiling"
rm -f "$out/tb.vvp" "$out/reset_tb.vvp" "$out/sim.log" "$out/reset.log"
macros=("$root/rtl/models/fakeram7_256x34.v" "$root/rtl/models/fakeram7_128x64.v"
        "$root/rtl/models/fakeram7_64x21.v")
iverilog -g2012 -Wall -Wno-timescale -DDUT="$wrapper" -s fec_part_tb -o "$out/tb.vvp" \
  "$root/tb/fec_part_tb.v" "$rtl"/fec_*.v "${macros[@]}" || true
iverilog -g2012 -Wall -Wno-timescale -DDUT="$wrapper" -s fec_reset_tb -o "$out/reset_tb.vvp" \
  "$root/tb/fec_reset_tb.v" "$rtl"/fec_*.v "${macros[@]}" || true

# run from the vector folder, the bench reads its files there
echo "run_fec_smoke: simulating"
failed=0
status=0
if [[ -s $out/tb.vvp ]]; then
  (cd "$out" && timeout 1800 vvp -n tb.vvp) | tee "$out/sim.log" || status=$?
else
  status=compile
fi
if [[ $status != 0 ]]; then
  echo "FAIL $wrapper smoke: simulator exit $status"
  failed=1
elif ! tail -n 5 "$out/sim.log" | grep -qx PASS; then
  echo "FAIL $wrapper smoke: no PASS line"
  failed=1
else
  echo "PASS $wrapper smoke: every output frame as the model decodes it"
fi

# one-edge reset with the deinterleaver full
echo "run_fec_smoke: one-edge reset"
status=0
if [[ -s $out/reset_tb.vvp ]]; then
  (cd "$out" && timeout 600 vvp -n reset_tb.vvp) | tee "$out/reset.log" || status=$?
else
  status=compile
fi
if [[ $status != 0 ]] || ! grep -q "^PASS $wrapper one-edge reset" "$out/reset.log"; then
  grep -q "^FAIL $wrapper one-edge reset" "$out/reset.log" 2>/dev/null \
    || echo "FAIL $wrapper one-edge reset: bench exit $status with no result line"
  failed=1
fi

if [[ $failed -ne 0 ]]; then
  echo "run_fec_smoke: $wrapper FAILED"
  exit 1
fi
echo "run_fec_smoke: $wrapper passed"
