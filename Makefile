# sinope
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all planner test ci release-arrangement1 release-arrangement2 release-arrangement3 release-drop1 release-drop2

all: planner

-include flow/partition/partition.mk
-include flow/top/top.mk
-include flow/trunk/trunk.mk
-include flow/top/ir.mk
-include judge/judge.mk
-include tests/tests.mk

# Build the planner
planner:
	cmake -S . -B build/planner -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build build/planner -j $(NUM_CORES)

# An arrangement from RTL to judged and signed-off trunk, with the baseline
# twice, and the same followed by the netlist drop of fec_part; run each on
# an empty build folder
release-arrangement1:
	flow/release.sh chip_top

release-arrangement2:
	flow/release.sh chip_grid

release-arrangement3:
	flow/release.sh chip_mixed

release-drop1:
	flow/release.sh chip_top drop

release-drop2:
	flow/release.sh chip_grid drop
