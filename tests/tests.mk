# Project tests
# Entries are NAME=COMMAND, with + for a blank in the command, and the entries
# of one group are separated by semicolons. Groups run side by side. The unit
# tests build the planner, so no target here depends on it and the closing
# count is printed even when the planner does not build.
FAST_GROUP := unit=tests/unit/run.sh;synthetic=tests/synthetic/run.sh;tcl=tests/tcl/run.sh

# The reduced chip's other tests read part of its build, so each waits for
# the part it reads: the placed start, the baseline or the trunk. The planted
# faults in the constraints read the start too, and the IR drop checks read
# both final databases.
CHIP_GROUP := reduced=tests/reduced/run.sh
JUDGE_GROUP := wait=reduced.baseline;judge_negative=tests/judge/run.sh;wait=reduced.trunk;divided_clock=tests/reduced/divided_clock.sh
SHIFT_GROUP := wait=reduced.trunk;shifted_partition=tests/reduced/shifted_partition.sh;renamed_drop=tests/reduced/renamed_drop.sh
FLOW_GROUP := wait=reduced.start;constraints=tests/reduced/constraints.sh;faults_flow=faults/run+--except+unit+synthetic+tcl
IR_GROUP := wait=reduced.baseline;wait=reduced.trunk;ir=tests/ir/run.sh
CHIP_GROUPS := '$(CHIP_GROUP)' '$(JUDGE_GROUP)' '$(SHIFT_GROUP)' '$(FLOW_GROUP)' '$(IR_GROUP)'

# The unit, synthetic and Tcl tests, the RTL and link tests, and the planted
# faults in the code run as three groups beside the reduced chip. The faults
# run at a lower priority, because the reduced chip is the longest chain and
# would otherwise share its cores with up to seven planner builds.
CODE_GROUP := fft_smoke=tests/run_fft_smoke.sh+fft_small;fec_smoke=tests/run_fec_smoke.sh+fec_small;fec_part=tests/run_fec_smoke.sh+fec_part;link=tests/run_link_test.sh;chain=tests/run_chain_test.sh
FAULT_GROUP := faults_code=nice+-n+10+faults/run+--checks+unit+synthetic+tcl+--jobs+6

.PHONY: test ci test-unit test-synthetic test-tcl test-reduced

test:
	tests/run_tests.sh '$(FAST_GROUP)'

ci:
	TEST_TIMEOUT=$${TEST_TIMEOUT:-7200} tests/run_tests.sh $(CHIP_GROUPS) '$(FAST_GROUP)' '$(CODE_GROUP)' '$(FAULT_GROUP)'

test-unit:
	tests/run_tests.sh unit=tests/unit/run.sh

test-synthetic:
	tests/run_tests.sh synthetic=tests/synthetic/run.sh

test-tcl:
	tests/run_tests.sh tcl=tests/tcl/run.sh

test-reduced:
	tests/run_tests.sh $(CHIP_GROUPS)
