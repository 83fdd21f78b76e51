#!/usr/bin/env bash
# FFT to FEC link test on the reduced chip
#
# FFT_SOURCES or FEC_SOURCES replace a partition's RTL, to run the test on a
# variant of it.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${LINK_TEST_WORK:-$root/build/top/link_test}
fft_sources=${FFT_SOURCES:-$(ls "$root"/rtl/fft/*.v)}
fec_sources=${FEC_SOURCES:-$(ls "$root"/rtl/fec/*.v)}
mkdir -p "$work"

# Compile the chip with its partitions' RTL and the kit's cell models
echo "link test: compiling"
for model in SIMPLE INVBUF SEQ; do
  ls "$cells"/asap7sc7p5t_${model}_RVT_TT_*.v >/dev/null
done
rm -f "$work/chip_link_tb.vvp" "$work/chip_link_tb.log"
iverilog -g2012 -s chip_link_tb -o "$work/chip_link_tb.vvp" \
  "$root/tb/chip_link_tb.v" "$root/rtl/top/chip_small.v" \
  $fft_sources $fec_sources "$root"/rtl/models/*.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" || true
[[ -s $work/chip_link_tb.vvp ]] || { echo "link test: FAIL (compilation)"; exit 1; }

# Simulate
echo "link test: simulating"
set +e
vvp -n "$work/chip_link_tb.vvp" | tee "$work/chip_link_tb.log"
status=${PIPESTATUS[0]}
set -e
if [[ $status -ne 0 ]] || ! grep -qx PASS "$work/chip_link_tb.log"; then
  echo "link test: FAIL"
  exit 1
fi
echo "link test: PASS"
