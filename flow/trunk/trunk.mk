# Trunk flow of the test chips
#
# Included by the top Makefile. Each build runs through scripts/stage and
# leaves build/trunk/DESIGN/final/{top.odb,top.v,top.spef} for the judge.

TRUNK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TRUNK_CORES ?= 3

# The reduced chip is routed in every CI run, beside its baseline on eight
# cores, so its trunk takes most of what is left of fifteen.
TRUNK_CORES_chip_small ?= 6

.PHONY: trunk trunk-small trunk-drop

trunk_inputs = -i build/top/$(1)/start/start.odb -i build/top/$(1)/start/start.sdc \
  -i constraints/$(1).func.sdc -i constraints/$(1).test.sdc \
  -i flow/top/common.mk -i flow/top/$(1).mk -i $(TRUNK_DIR) -i bin -i tcl -i build/planner/sinope-plan \
  $(foreach part,$(call top_partitions,$(1)),-i build/part/$(part)/export/skew.txt)

define trunk_rule
	scripts/stage trunk-$(1) $(call trunk_inputs,$(1)) -o build/trunk/$(1)/final/top.odb \
	  -- env NUM_CORES=$(or $(TRUNK_CORES_$(1)),$(TRUNK_CORES)) $(TRUNK_DIR)/run.sh $(1)
endef

trunk: top planner
	$(call trunk_rule,chip_top)

trunk-small: top-small planner
	$(call trunk_rule,chip_small)

# A trunk replayed and trimmed again after the netlist drop of
# $(DROP_PARTITION) (make partition-drop)
define trunk_drop_rule
	scripts/stage trunk-$(1)-drop $(call trunk_inputs,$(1)) -i build/trunk/$(1)/work/changes \
	  -i build/trunk/$(1)/final/top.odb $(drop_inputs) -i build/part-drop/$(DROP_PARTITION)/export/skew.txt \
	  -o build/trunk/$(1)-drop/final/top.odb \
	  -- env NUM_CORES=$(or $(TRUNK_CORES_$(1)),$(TRUNK_CORES)) $(TRUNK_DIR)/drop.sh $(1) $(DROP_PARTITION)
endef

trunk-drop: trunk partition-drop
	$(call trunk_drop_rule,chip_top)
