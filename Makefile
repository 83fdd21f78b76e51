# sinope
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all planner test ci release-arrangement1

all: planner

-include flow/partition/partition.mk
-include flow/top/top.mk
-include flow/trunk/trunk.mk
-include judge/judge.mk
-include tests/tests.mk

# Build the planner
planner:
	cmake -S . -B build/planner -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build build/planner -j $(NUM_CORES)

# Arrangement one from RTL to judged and signed-off trunk, with the baseline
# twice; run it on an empty build folder
release-arrangement1:
	flow/release.sh
