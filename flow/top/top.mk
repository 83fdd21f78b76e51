# Test chip tops: placed starts and stock baselines
#
# Included by the top Makefile, from the repository's root. Each step runs
# through scripts/stage, so it reruns only when the content of its inputs
# changes. ORFS keeps every stage's database under build/top/orfs.

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: top-small top baseline-small baseline baseline2 arrangement1 link-test
.PHONY: top-grid baseline-grid baseline2-grid arrangement2 trunk-grid
.PHONY: baseline-drop baseline2-drop baseline-drop-grid baseline2-drop-grid trunk-drop-grid
.PHONY: top-mixed baseline-mixed baseline2-mixed arrangement3 trunk-mixed

# Inputs of a placed start
top_partitions = $(if $(filter chip_small,$(1)),fft_small fec_small,fft_part fec_part)
top_views = $(foreach part,$(call top_partitions,$(1)),$(foreach kind,lef ss.lib ff.lib,-i build/part/$(part)/export/$(part).$(kind)))
top_start_inputs = -i rtl/top/$(1).v -i constraints/$(1).func.sdc \
  -i $(TOP_DIR)/common.mk -i $(TOP_DIR)/$(1).mk -i $(TOP_DIR)/start.sh \
  -i $(TOP_DIR)/dont_touch.tcl -i $(TOP_DIR)/macro_place.tcl -i $(TOP_DIR)/pdn.tcl -i $(TOP_DIR)/io.tcl -i $(TOP_DIR)/clock_group.tcl \
  $(foreach script,$(top_scripts_$(1)),-i $(TOP_DIR)/$(script)) $(call top_views,$(1))
top_start = build/top/$(1)/start/start.odb

# Placement scripts of a top beyond those that every top reads
top_scripts_chip_grid = grid_place.tcl grid_io.tcl
top_scripts_chip_mixed = mixed_place.tcl mixed_io.tcl obstacles.tcl

define top_start_rule
	scripts/stage top-$(1)-start $(call top_start_inputs,$(1)) -o $(call top_start,$(1)) \
	  -- env NUM_CORES=$(NUM_CORES) $(TOP_DIR)/start.sh $(1)
endef

# Stock clock tree, routing and extraction of a start
define top_baseline_rule
	scripts/stage top-$(1)-baseline-$(2) -i $(call top_start,$(1)) -i build/top/$(1)/start/start.sdc \
	  -i $(TOP_DIR)/common.mk -i $(TOP_DIR)/$(1).mk -i $(TOP_DIR)/baseline.sh \
	  -i $(TOP_DIR)/cts.mk -i $(TOP_DIR)/cts.tcl -i $(TOP_DIR)/route.mk -i $(TOP_DIR)/final_report.tcl \
	  $(call top_views,$(1)) -o build/baseline/$(1)/$(2)/final/top.odb \
	  -- env NUM_CORES=$(NUM_CORES) $(TOP_DIR)/baseline.sh $(1) $(2)
endef

# Netlist drop: fec_part hardened again (make partition-drop) and brought
# into the same start
DROP_PARTITION := fec_part
drop_views = build/drop/$(1)/part
drop_inputs = -i $(TOP_DIR)/drop_views.sh \
  $(foreach kind,lef ss.lib ff.lib gds,-i build/part-drop/$(DROP_PARTITION)/export/$(DROP_PARTITION).$(kind))

# Stock clock tree, routing and extraction of a start after the drop
define top_drop_baseline_rule
	$(TOP_DIR)/drop_views.sh $(1) $(DROP_PARTITION)
	scripts/stage top-$(1)-drop-baseline-$(2) -i $(call top_start,$(1)) -i build/top/$(1)/start/start.sdc \
	  -i $(TOP_DIR)/common.mk -i $(TOP_DIR)/$(1).mk -i $(TOP_DIR)/baseline.sh \
	  -i $(TOP_DIR)/cts.mk -i $(TOP_DIR)/cts.tcl -i $(TOP_DIR)/route.mk -i $(TOP_DIR)/final_report.tcl \
	  $(call top_views,$(1)) $(drop_inputs) -o build/baseline/$(1)-drop/$(2)/final/top.odb \
	  -- env NUM_CORES=$(NUM_CORES) $(TOP_DIR)/baseline.sh $(1) $(2) $(call drop_views,$(1))
endef

top-small:
	$(call top_start_rule,chip_small)

top:
	$(call top_start_rule,chip_top)

baseline-small: top-small
	$(call top_baseline_rule,chip_small,run1)

baseline: top
	$(call top_baseline_rule,chip_top,run1)

baseline2: top
	$(call top_baseline_rule,chip_top,run2)

arrangement1: top baseline baseline2

top-grid:
	$(call top_start_rule,chip_grid)

baseline-grid: top-grid
	$(call top_baseline_rule,chip_grid,run1)

baseline2-grid: top-grid
	$(call top_baseline_rule,chip_grid,run2)

arrangement2: top-grid baseline-grid baseline2-grid

top-mixed:
	$(call top_start_rule,chip_mixed)

baseline-mixed: top-mixed
	$(call top_baseline_rule,chip_mixed,run1)

baseline2-mixed: top-mixed
	$(call top_baseline_rule,chip_mixed,run2)

arrangement3: top-mixed baseline-mixed baseline2-mixed

baseline-drop: top partition-drop
	$(call top_drop_baseline_rule,chip_top,run1)

baseline2-drop: top partition-drop
	$(call top_drop_baseline_rule,chip_top,run2)

baseline-drop-grid: top-grid partition-drop
	$(call top_drop_baseline_rule,chip_grid,run1)

baseline2-drop-grid: top-grid partition-drop
	$(call top_drop_baseline_rule,chip_grid,run2)

# Trunks of arrangements two and three
# The rule lives here, because flow/trunk is an input of every trunk build and
# a target added there would make chip_top's and chip_small's trunks run again.
trunk-grid: top-grid planner
	$(call trunk_rule,chip_grid)

trunk-drop-grid: trunk-grid partition-drop
	$(call trunk_drop_rule,chip_grid)

trunk-mixed: top-mixed planner
	$(call trunk_rule,chip_mixed)

link-test:
	tests/run_link_test.sh
