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

# compile the bench with the simulation models of the macros
echo "run_fec_smoke: compiling"
iverilog -g2012 -Wall -Wno-timescale -DDUT="$wrapper" -s fec_part_tb -o "$out/tb.vvp" \
  "$root/tb/fec_part_tb.v" "$rtl"/fec_*.v \
  "$root/rtl/models/fakeram7_256x34.v" "$root/rtl/models/fakeram7_128x64.v" \
  "$root/rtl/models/fakeram7_64x21.v"

# run from the vector folder, the bench reads its files there
echo "run_fec_smoke: simulating"
status=0
(cd "$out" && timeout 1800 vvp -n tb.vvp) | tee "$out/sim.log" || status=$?

if [[ $status -ne 0 ]]; then
  echo "run_fec_smoke: $wrapper FAILED (simulator exit $status)"
  exit 1
fi
if ! tail -n 5 "$out/sim.log" | grep -qx PASS; then
  echo "run_fec_smoke: $wrapper FAILED (no PASS line)"
  exit 1
fi
echo "run_fec_smoke: $wrapper passed"
