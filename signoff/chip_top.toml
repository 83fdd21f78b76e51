# chip_top, routed top with hardened partitions
name = "chip_top-$run-$check"
kind = "block"
kit = "asap7"
cells = 162545
design = "signoff/chip_top.json"

[vars]
run = "baseline-run1"
final = "build/baseline/chip_top/run1/final"
check = "all"
partitions = "build/part"
synth = "build/top/orfs/results/asap7/chip_top/base/1_2_yosys.v"

[files]
synth = "$synth"
odb = "$final/top.odb"

# The partitions have slow and fast views only. equiv needs a typical view
# to read the pins, so the slow view stands in for it.
[[macro]]
name = "fft_part"
lef = "$partitions/fft_part/export/fft_part.lef"
lib = { slow = "$partitions/fft_part/export/fft_part.ss.lib", typical = "$partitions/fft_part/export/fft_part.ss.lib", fast = "$partitions/fft_part/export/fft_part.ff.lib" }

[[macro]]
name = "fec_part"
lef = "$partitions/fec_part/export/fec_part.lef"
lib = { slow = "$partitions/fec_part/export/fec_part.ss.lib", typical = "$partitions/fec_part/export/fec_part.ss.lib", fast = "$partitions/fec_part/export/fec_part.ff.lib" }
