#!/usr/bin/env bash
# FFT to FEC chain test on the reduced chip
#
# FFT_SOURCES or FEC_SOURCES replace a partition's RTL, to run the test on a
# variant of it.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=$root/build/sim/chain
fft_sources=${FFT_SOURCES:-$(ls "$root"/rtl/fft/*.v)}
fec_sources=${FEC_SOURCES:-$(ls "$root"/rtl/fec/*.v)}
mkdir -p "$out"

for tool in python3 iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL chain: $tool not found"; exit 1; }
done
for model in SIMPLE INVBUF SEQ; do
  ls "$cells"/asap7sc7p5t_${model}_RVT_TT_*.v >/dev/null \
    || { echo "FAIL chain: no $model cell models in $cells"; exit 1; }
done

# Write the input frames and the decoded frames that the models predict
echo "chain test: vectors"
rm -f "$out"/*.hex "$out"/chain_vectors.vh "$out"/chip_chain_tb.vvp
python3 "$root/tests/models/chain_model.py" --out "$out" \
  --fec-frames "${CHAIN_FEC_FRAMES:-32}" --seed "${CHAIN_SEED:-3}" \
  || { echo "FAIL chain: model"; exit 1; }

# Compile the chip with its partitions' RTL and the kit's cell models
echo "chain test: compiling"
iverilog -g2012 -s chip_chain_tb -I "$out" -o "$out/chip_chain_tb.vvp" \
  "$root/tb/chip_chain_tb.v" "$root/rtl/top/chip_small.v" \
  $fft_sources $fec_sources "$root"/rtl/models/*.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" || true
[[ -s $out/chip_chain_tb.vvp ]] || { echo "FAIL chain: compilation"; exit 1; }

# Simulate from the vector folder, where the bench reads its files
echo "chain test: simulating"
set +e
(cd "$out" && timeout 600 vvp -n chip_chain_tb.vvp) | tee "$out/chip_chain_tb.log"
status=${PIPESTATUS[0]}
set -e
if [[ $status -ne 0 ]] || ! grep -qx PASS "$out/chip_chain_tb.log"; then
  echo "FAIL chain: simulation (exit status $status)"
  exit 1
fi
echo "chain test: PASS"
