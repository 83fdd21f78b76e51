# Static IR drop of the routed tops
#
# Included by the top Makefile after trunk.mk. Each check runs as a stage of
# its own on a final folder that is already built, and writes ir.txt beside
# the folder rather than in it, because the judge hashes that folder.

# The top's share of the static drop, in percent of the slow corner's supply
TOP_IR_SHARE ?= 1

# Check one final folder: design, build folder that holds final, and the
# folder that holds the partitions
define top_ir_rule
	scripts/stage $(subst /,-,$(patsubst build/%,%,$(2)))-ir \
	  -i $(2)/final/top.odb -i $(2)/final/top.spef -i constraints/$(1).func.sdc \
	  -i $(TOP_DIR)/ir.sh -i $(TOP_DIR)/ir.tcl -i $(TOP_DIR)/final_report.tcl \
	  $(foreach part,$(call top_partitions,$(1)),-i $(3)/$(part)/ir.txt -i $(3)/$(part)/export/$(part).ss.lib) \
	  -o $(2)/ir.txt \
	  -- $(TOP_DIR)/ir.sh $(1) $(2)/final $(2)/ir.txt $(TOP_IR_SHARE) $(3)
endef

# Targets of the checks, apart from the builds, so that a top over its share
# still gives its database to the judge and signoff
# Each folder is a target of its own, so that make -k checks the second run
# of a baseline when the first is over its share.
top_ir_suffix = $(if $(filter chip_grid,$(1)),-grid,$(if $(filter chip_mixed,$(1)),-mixed))

define top_ir_targets
.PHONY: ir-trunk$(call top_ir_suffix,$(1)) ir-baseline$(call top_ir_suffix,$(1))
.PHONY: ir-baseline$(call top_ir_suffix,$(1))-run1 ir-baseline$(call top_ir_suffix,$(1))-run2
ir-trunk$(call top_ir_suffix,$(1)):
	$$(call top_ir_rule,$(1),build/trunk/$(1),build/part)

ir-baseline$(call top_ir_suffix,$(1)): ir-baseline$(call top_ir_suffix,$(1))-run1 ir-baseline$(call top_ir_suffix,$(1))-run2

ir-baseline$(call top_ir_suffix,$(1))-run1:
	$$(call top_ir_rule,$(1),build/baseline/$(1)/run1,build/part)

ir-baseline$(call top_ir_suffix,$(1))-run2:
	$$(call top_ir_rule,$(1),build/baseline/$(1)/run2,build/part)
endef

define top_ir_drop_targets
.PHONY: ir-drop$(call top_ir_suffix,$(1)) ir-drop$(call top_ir_suffix,$(1))-trunk
.PHONY: ir-drop$(call top_ir_suffix,$(1))-run1 ir-drop$(call top_ir_suffix,$(1))-run2
ir-drop$(call top_ir_suffix,$(1)): ir-drop$(call top_ir_suffix,$(1))-trunk ir-drop$(call top_ir_suffix,$(1))-run1 ir-drop$(call top_ir_suffix,$(1))-run2

ir-drop$(call top_ir_suffix,$(1))-trunk:
	$$(call top_ir_rule,$(1),build/trunk/$(1)-drop,$$(call drop_views,$(1)))

ir-drop$(call top_ir_suffix,$(1))-run1:
	$$(call top_ir_rule,$(1),build/baseline/$(1)-drop/run1,$$(call drop_views,$(1)))

ir-drop$(call top_ir_suffix,$(1))-run2:
	$$(call top_ir_rule,$(1),build/baseline/$(1)-drop/run2,$$(call drop_views,$(1)))
endef

$(foreach design,chip_top chip_grid chip_mixed,$(eval $(call top_ir_targets,$(design))))
$(foreach design,chip_top chip_grid,$(eval $(call top_ir_drop_targets,$(design))))

.PHONY: ir-trunk-small ir-baseline-small
ir-trunk-small:
	$(call top_ir_rule,chip_small,build/trunk/chip_small,build/part)

ir-baseline-small:
	$(call top_ir_rule,chip_small,build/baseline/chip_small/run1,build/part)
