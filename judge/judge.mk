# Judge targets

JUDGE_OUT := build/judge
JUDGE_SCRIPTS := judge/judge.sh judge/checks.tcl judge/timing.tcl judge/audit.tcl judge/report.tcl
SMALL_PARTITIONS := build/part/fft_small/export build/part/fec_small/export
FULL_PARTITIONS := build/part/fft_part/export build/part/fec_part/export
DROP_PARTITIONS := build/part/fft_part/export build/part-drop/fec_part/export

.PHONY: judge-baseline-small judge-baseline judge-trunk-small judge-trunk judge-drop judge-routed-small judge-routed
.PHONY: judge-baseline-grid judge-routed-grid judge-trunk-grid
.PHONY: judge-baseline-drop judge-baseline-drop-grid judge-drop-grid
.PHONY: judge-baseline-mixed judge-routed-mixed judge-trunk-mixed

# Judge one final folder: design, final folder, out folder, partition
# exports, and the folder that holds the partitions (build/part if empty)
define judge_run
	scripts/stage judge-$(subst /,-,$(3)) \
	  -i $(2) $(foreach part,$(4),-i $(part)) \
	  -i constraints/$(1).func.sdc -i constraints/$(1).test.sdc \
	  $(foreach script,$(JUDGE_SCRIPTS),-i $(script)) \
	  -o $(JUDGE_OUT)/$(3)/judge.txt -- \
	  env JUDGE_PART_ROOT=$(or $(5),build/part) judge/judge.sh $(1) $(2) $(JUDGE_OUT)/$(3)
endef

judge-baseline-small:
	$(call judge_run,chip_small,build/baseline/chip_small/run1/final,baseline/chip_small/run1,$(SMALL_PARTITIONS))

# Give run2 as the second baseline too, so that each count's noise is the
# spread between the two runs
judge-baseline:
	$(call judge_run,chip_top,build/baseline/chip_top/run1/final,baseline/chip_top/run1,$(FULL_PARTITIONS))
	$(call judge_run,chip_top,build/baseline/chip_top/run2/final,baseline/chip_top/run2,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_top/run1 $(JUDGE_OUT)/baseline/chip_top/run2 \
	  $(JUDGE_OUT)/baseline/chip_top/run2 | tee $(JUDGE_OUT)/baseline/chip_top/noise.txt

judge-trunk-small: judge-baseline-small
	$(call judge_run,chip_small,build/trunk/chip_small/final,trunk/chip_small,$(SMALL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_small/run1 $(JUDGE_OUT)/trunk/chip_small \
	  | tee $(JUDGE_OUT)/trunk/chip_small/compare.txt

# The routed trunk before trim, judged apart
judge-routed-small:
	$(call judge_run,chip_small,build/trunk/chip_small/routed,trunk-routed/chip_small,$(SMALL_PARTITIONS))

judge-routed:
	$(call judge_run,chip_top,build/trunk/chip_top/routed,trunk-routed/chip_top,$(FULL_PARTITIONS))

judge-trunk: judge-baseline
	$(call judge_run,chip_top,build/trunk/chip_top/final,trunk/chip_top,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_top/run1 $(JUDGE_OUT)/trunk/chip_top \
	  $(JUDGE_OUT)/baseline/chip_top/run2 | tee $(JUDGE_OUT)/trunk/chip_top/compare.txt

# The chip after the netlist drop: both baselines built on it and its trunk,
# with the rehardened partition's netlist and parasitics
define judge_drop_baselines
	$(call judge_run,$(1),build/baseline/$(1)-drop/run1/final,baseline/$(1)-drop/run1,$(DROP_PARTITIONS),build/drop/$(1)/part)
	$(call judge_run,$(1),build/baseline/$(1)-drop/run2/final,baseline/$(1)-drop/run2,$(DROP_PARTITIONS),build/drop/$(1)/part)
	judge/compare.sh $(JUDGE_OUT)/baseline/$(1)-drop/run1 $(JUDGE_OUT)/baseline/$(1)-drop/run2 \
	  $(JUDGE_OUT)/baseline/$(1)-drop/run2 | tee $(JUDGE_OUT)/baseline/$(1)-drop/noise.txt
endef

define judge_drop_trunk
	$(call judge_run,$(1),build/trunk/$(1)-drop/final,trunk/$(1)-drop,$(DROP_PARTITIONS),build/drop/$(1)/part)
	judge/compare.sh $(JUDGE_OUT)/baseline/$(1)-drop/run1 $(JUDGE_OUT)/trunk/$(1)-drop \
	  $(JUDGE_OUT)/baseline/$(1)-drop/run2 | tee $(JUDGE_OUT)/trunk/$(1)-drop/compare.txt
endef

judge-baseline-drop:
	$(call judge_drop_baselines,chip_top)

judge-drop: judge-baseline-drop
	$(call judge_drop_trunk,chip_top)

judge-baseline-drop-grid:
	$(call judge_drop_baselines,chip_grid)

judge-drop-grid: judge-baseline-drop-grid
	$(call judge_drop_trunk,chip_grid)

# Arrangement two, judged as arrangement one
judge-baseline-grid:
	$(call judge_run,chip_grid,build/baseline/chip_grid/run1/final,baseline/chip_grid/run1,$(FULL_PARTITIONS))
	$(call judge_run,chip_grid,build/baseline/chip_grid/run2/final,baseline/chip_grid/run2,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_grid/run1 $(JUDGE_OUT)/baseline/chip_grid/run2 \
	  $(JUDGE_OUT)/baseline/chip_grid/run2 | tee $(JUDGE_OUT)/baseline/chip_grid/noise.txt

judge-routed-grid: judge-baseline-grid
	$(call judge_run,chip_grid,build/trunk/chip_grid/routed,trunk-routed/chip_grid,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_grid/run1 $(JUDGE_OUT)/trunk-routed/chip_grid \
	  $(JUDGE_OUT)/baseline/chip_grid/run2 | tee $(JUDGE_OUT)/trunk-routed/chip_grid/compare.txt

judge-trunk-grid: judge-baseline-grid
	$(call judge_run,chip_grid,build/trunk/chip_grid/final,trunk/chip_grid,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_grid/run1 $(JUDGE_OUT)/trunk/chip_grid \
	  $(JUDGE_OUT)/baseline/chip_grid/run2 | tee $(JUDGE_OUT)/trunk/chip_grid/compare.txt

judge-baseline-mixed:
	$(call judge_run,chip_mixed,build/baseline/chip_mixed/run1/final,baseline/chip_mixed/run1,$(FULL_PARTITIONS))
	$(call judge_run,chip_mixed,build/baseline/chip_mixed/run2/final,baseline/chip_mixed/run2,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_mixed/run1 $(JUDGE_OUT)/baseline/chip_mixed/run2 \
	  $(JUDGE_OUT)/baseline/chip_mixed/run2 | tee $(JUDGE_OUT)/baseline/chip_mixed/noise.txt

judge-routed-mixed: judge-baseline-mixed
	$(call judge_run,chip_mixed,build/trunk/chip_mixed/routed,trunk-routed/chip_mixed,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_mixed/run1 $(JUDGE_OUT)/trunk-routed/chip_mixed \
	  $(JUDGE_OUT)/baseline/chip_mixed/run2 | tee $(JUDGE_OUT)/trunk-routed/chip_mixed/compare.txt

judge-trunk-mixed: judge-baseline-mixed
	$(call judge_run,chip_mixed,build/trunk/chip_mixed/final,trunk/chip_mixed,$(FULL_PARTITIONS))
	judge/compare.sh $(JUDGE_OUT)/baseline/chip_mixed/run1 $(JUDGE_OUT)/trunk/chip_mixed \
	  $(JUDGE_OUT)/baseline/chip_mixed/run2 | tee $(JUDGE_OUT)/trunk/chip_mixed/compare.txt

.PHONY: judge-test signoff-baseline-small signoff-trunk-small signoff-baseline signoff-trunk signoff-drop
.PHONY: signoff-baseline-grid signoff-trunk-grid signoff-drop-grid signoff-baseline-mixed signoff-trunk-mixed

judge-test:
	tests/judge/run.sh

signoff-baseline-small:
	judge/signoff.sh chip_small baseline-run1 build/baseline/chip_small/run1/final

signoff-trunk-small:
	judge/signoff.sh chip_small trunk build/trunk/chip_small/final

signoff-baseline:
	judge/signoff.sh chip_top baseline-run1 build/baseline/chip_top/run1/final

signoff-trunk:
	judge/signoff.sh chip_top trunk build/trunk/chip_top/final

# The dropped chip's checks read the rehardened partition's views
signoff-drop:
	JUDGE_PART_ROOT=build/drop/chip_top/part judge/signoff.sh chip_top trunk-drop build/trunk/chip_top-drop/final \
	  placement routing equiv

signoff-baseline-grid:
	judge/signoff.sh chip_grid baseline-run1 build/baseline/chip_grid/run1/final

signoff-trunk-grid:
	judge/signoff.sh chip_grid trunk build/trunk/chip_grid/final

signoff-drop-grid:
	JUDGE_PART_ROOT=build/drop/chip_grid/part judge/signoff.sh chip_grid trunk-drop build/trunk/chip_grid-drop/final \
	  placement routing equiv

signoff-baseline-mixed:
	judge/signoff.sh chip_mixed baseline-run1 build/baseline/chip_mixed/run1/final

signoff-trunk-mixed:
	judge/signoff.sh chip_mixed trunk build/trunk/chip_mixed/final
