#!/usr/bin/env bash
# FFT partition smoke test
#
# Usage: tests/run_fft_smoke.sh fft_part|fft_small [seed]
set -euo pipefail

top=${1:?usage: $0 fft_part|fft_small [seed]}
seed=${2:-7}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${FFT_RTL:-$root/rtl/fft}
out=$root/build/sim/fft/$top
mkdir -p "$out"

for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL $top: $tool not found"; exit 1; }
done

# write vectors, more frames for the small wrapper
case $top in
  fft_small) frames=48 ;;
  *) frames=16 ;;
esac
echo "smoke $top: writing $frames frames of vectors"
python3 "$root/tests/models/fft_model.py" "$top" "$out" --seed "$seed" --frames "$frames"

# compile
echo "smoke $top: compiling with the RTL in $rtl"
iverilog -g2012 -Wall -Wno-timescale -o "$out/sim.vvp" -s fft_part_tb -I "$out" \
  "$rtl"/*.v "$root/rtl/models/fakeram7_256x32.v" "$root/tb/fft_part_tb.v" \
  2>&1 | tee "$out/compile.log"
[[ -s $out/sim.vvp ]] || { echo "FAIL $top: compile"; exit 1; }

# run
echo "smoke $top: simulating"
set +e
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
if [[ $status -ne 0 ]] || ! grep -q "^PASS $top\$" "$out/sim.log"; then
  echo "FAIL $top: testbench exit status $status"
  exit 1
fi
echo "smoke $top: PASS"
