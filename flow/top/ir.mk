# Static IR drop of the routed tops
#
# Included by the top Makefile after trunk.mk. The check is appended to the
# rules that write each final database, so it runs as a stage of its own
# right after them. The rules are extended here rather than edited, because
# flow/trunk is an input of every trunk build, and ir.txt is written beside
# the final folder rather than in it, because the judge hashes that folder.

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

define trunk_rule +=

$(call top_ir_rule,$(1),build/trunk/$(1),build/part)
endef

define trunk_drop_rule +=

$(call top_ir_rule,$(1),build/trunk/$(1)-drop,$(call drop_views,$(1)))
endef

define top_baseline_rule +=

$(call top_ir_rule,$(1),build/baseline/$(1)/$(2),build/part)
endef

define top_drop_baseline_rule +=

$(call top_ir_rule,$(1),build/baseline/$(1)-drop/$(2),$(call drop_views,$(1)))
endef

# The check alone, on a final folder that is already built
.PHONY: ir-trunk-small ir-baseline-small
ir-trunk-small:
	$(call top_ir_rule,chip_small,build/trunk/chip_small,build/part)

ir-baseline-small:
	$(call top_ir_rule,chip_small,build/baseline/chip_small/run1,build/part)
