# Partition hardening targets

PARTITION_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PARTITION_DIR      := $(patsubst %/,%,$(dir $(PARTITION_MAKEFILE)))
PARTITION_BUILD    ?= build/part
PARTITION_CORES    ?= 4
FLOW_HOME          ?= /opt/orfs/flow

.PHONY: partitions partitions-small
partitions: partition-fft_part partition-fec_part
partitions-small: partition-fft_small partition-fec_small

# The reduced chip's partitions are hardened in every CI run. They read the
# LVT libraries alone, which takes two thirds off the library loading that
# starts every flow step, and each takes half the machine, because the two
# run side by side.
PARTITION_ORFS_ARGS_fft_small = ASAP7_USE_VT=LVT
PARTITION_ORFS_ARGS_fec_small = ASAP7_USE_VT=LVT
PARTITION_CORES_fft_small     = 7
PARTITION_CORES_fec_small     = 7

# They are also hardened at 40% utilization and a 2000 ps clock, which they
# meet with room to spare, so that detailed routing needs fewer iterations.
# These settings are given on the command line, and the periods in SDCs of
# their own that read fft.sdc and fec.sdc, because the stage files and those
# SDCs are inputs of every full-size stage and an edit would harden fft_part
# and fec_part again.
PARTITION_SDC_fft_small        = $(PARTITION_DIR)/fft_small.sdc
PARTITION_SDC_fec_small        = $(PARTITION_DIR)/fec_small.sdc
PARTITION_ORFS_ARGS_fft_small += CORE_UTILIZATION=40 SDC_FILE=$(abspath $(PARTITION_SDC_fft_small))
PARTITION_ORFS_ARGS_fec_small += CORE_UTILIZATION=40 SDC_FILE=$(abspath $(PARTITION_SDC_fec_small))

# Netlist drop: fec_part hardened again in build/part-drop with two buffers
# at its clock root, added after its tree is built, for a trunk trim against
# a partition whose latency changed
.PHONY: partition-drop
partition-drop:
	env DROP_BUFFERS=2 DROP_CELL=BUFx4_ASAP7_75t_R STAGE_STAMPS=build/part-drop/stamps \
	  $(MAKE) --no-print-directory -f $(PARTITION_MAKEFILE) partition-fec_part PARTITION_BUILD=build/part-drop \
	  PARTITION_ORFS_ARGS=POST_CTS_TCL=$(abspath $(PARTITION_DIR)/drop_cts.tcl) PARTITION_CORES=$(or $(DROP_CORES),8)

# ORFS for one design
# ORFS runs one job at a time even under make -j, because its finish and GDS
# targets run side by side otherwise and the GDS merge can start before
# 6_final.def is written.
partition_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(PARTITION_DIR)/config.mk) PARTITION=$(1) \
  WORK_HOME=$(abspath $(PARTITION_BUILD)/$(1)) NUM_CORES=$(or $(PARTITION_CORES_$(1)),$(PARTITION_CORES)) \
  $(PARTITION_ORFS_ARGS_$(1)) $(PARTITION_ORFS_ARGS)
partition_value   = $(shell $(call partition_orfs,$(1)) -s print-$(2) | sed 's/^$(2): //')
partition_results = $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/base
partition_export  = $(PARTITION_BUILD)/$(1)/export
partition_sdc     = $(PARTITION_DIR)/$(firstword $(subst _, ,$(1))).sdc $(PARTITION_SDC_$(1))

# Harden one design
# A stage's inputs are the previous stage's database and SDC and the settings
# file of its own stage, and ORFS keeps every stage's database.
.PHONY: partition-%
partition-%:
	@echo "partition $*: hardening in $(PARTITION_BUILD)/$*"
	scripts/stage partition-$*-synth \
	  -i $(PARTITION_DIR)/config.mk -i $(PARTITION_DIR)/synth.mk $(foreach file,$(call partition_sdc,$*),-i $(file)) \
	  $(foreach file,$(call partition_value,$*,VERILOG_FILES),-i $(file)) \
	  -o $(call partition_results,$*)/1_synth.odb \
	  -- $(call partition_orfs,$*) clean_synth synth
	scripts/stage partition-$*-floorplan \
	  -i $(call partition_results,$*)/1_synth.odb -i $(call partition_results,$*)/1_synth.sdc \
	  -i $(PARTITION_DIR)/floorplan.mk \
	  -i $(PARTITION_DIR)/pins.tcl -i $(PARTITION_DIR)/macros.tcl -i $(PARTITION_DIR)/pdn.tcl \
	  -o $(call partition_results,$*)/2_floorplan.odb \
	  -- $(call partition_orfs,$*) do-floorplan
	scripts/stage partition-$*-place \
	  -i $(call partition_results,$*)/2_floorplan.odb -i $(call partition_results,$*)/2_floorplan.sdc \
	  -i $(PARTITION_DIR)/place.mk \
	  -o $(call partition_results,$*)/3_place.odb \
	  -- $(call partition_orfs,$*) do-place
	scripts/stage partition-$*-cts \
	  -i $(call partition_results,$*)/3_place.odb -i $(call partition_results,$*)/3_place.sdc \
	  -i $(PARTITION_DIR)/cts.mk \
	  -i $(PARTITION_DIR)/post_cts.tcl $(foreach file,$(call partition_sdc,$*),-i $(file)) \
	  -o $(call partition_results,$*)/4_cts.odb \
	  -- $(call partition_orfs,$*) do-cts
	scripts/stage partition-$*-route \
	  -i $(call partition_results,$*)/4_cts.odb -i $(call partition_results,$*)/4_cts.sdc \
	  -o $(call partition_results,$*)/5_route.odb \
	  -- $(call partition_orfs,$*) do-route
	scripts/stage partition-$*-final \
	  -i $(call partition_results,$*)/5_route.odb -i $(call partition_results,$*)/5_route.sdc \
	  -o $(call partition_results,$*)/6_final.odb -o $(call partition_results,$*)/6_final.gds \
	  -- $(call partition_orfs,$*) do-finish do-gds
	scripts/stage partition-$*-abstract \
	  $(foreach file,6_final.odb 6_final.spef 6_final.sdc 6_final.v 6_final.gds,-i $(call partition_results,$*)/$(file)) \
	  -i $(PARTITION_DIR)/full_obstruction.py \
	  $(foreach suffix,lef ss.lib ff.lib v spef odb gds sdc,-o $(call partition_export,$*)/$*.$(suffix)) \
	  -- $(MAKE) --no-print-directory -f $(PARTITION_MAKEFILE) partition-export-$*
	scripts/stage partition-$*-check \
	  $(foreach suffix,v spef sdc ss.lib ff.lib,-i $(call partition_export,$*)/$*.$(suffix)) \
	  -i tests/check_abstract.sh -i tests/check_abstract.tcl \
	  -o $(call partition_export,$*)/skew.txt \
	  -- env SS_LIB_FILES="$(call partition_value,$*,SS_LIB_FILES)" FF_LIB_FILES="$(call partition_value,$*,FF_LIB_FILES)" \
	     tests/check_abstract.sh $* $(call partition_export,$*)
	scripts/stage partition-$*-timing \
	  $(foreach suffix,v spef sdc,-i $(call partition_export,$*)/$*.$(suffix)) -i $(PARTITION_DIR)/timing.tcl \
	  -o $(PARTITION_BUILD)/$*/timing.ss.txt -o $(PARTITION_BUILD)/$*/timing.ff.txt \
	  -- $(MAKE) --no-print-directory -f $(PARTITION_MAKEFILE) partition-timing-$*
	scripts/stage partition-$*-ir \
	  $(foreach suffix,odb spef sdc,-i $(call partition_export,$*)/$*.$(suffix)) -i $(PARTITION_DIR)/ir.tcl \
	  -o $(PARTITION_BUILD)/$*/ir.txt \
	  -- $(MAKE) --no-print-directory -f $(PARTITION_MAKEFILE) partition-ir-$* PARTITION_IR_SHARE=$(PARTITION_IR_SHARE)
	@echo "partition $*: done"

# Abstract views and the exported results
# write_timing_model gives the fast view the slow corner's delays when both
# corners are loaded, so each view is written in a session of its own. The
# LEF obstructs the whole outline on every layer it uses, so that a
# partition hardened again after a netlist drop keeps the abstract that the
# placed start holds.
.PHONY: partition-export-%
partition-export-%:
	$(call partition_orfs,$*) do-generate_abstract CORNERS=ss
	$(call partition_orfs,$*) do-generate_abstract CORNERS=ff
	mkdir -p $(call partition_export,$*)
	cp $(call partition_results,$*)/$*_ss.lib $(call partition_export,$*)/$*.ss.lib
	cp $(call partition_results,$*)/$*_ff.lib $(call partition_export,$*)/$*.ff.lib
	python3 $(PARTITION_DIR)/full_obstruction.py $(call partition_results,$*)/$*.lef $(call partition_export,$*)/$*.lef
	$(foreach suffix,v spef odb gds sdc,cp $(call partition_results,$*)/6_final.$(suffix) $(call partition_export,$*)/$*.$(suffix) &&) true

# Routed timing, one corner per sta session
.PHONY: partition-timing-%
partition-timing-%:
	TIMING_DESIGN=$* TIMING_CORNER=ss TIMING_LIBS="$(call partition_value,$*,SS_LIB_FILES)" \
	TIMING_NETLIST=$(call partition_export,$*)/$*.v TIMING_SPEF=$(call partition_export,$*)/$*.spef \
	TIMING_SDC=$(call partition_export,$*)/$*.sdc \
	  sta -no_init -no_splash -exit $(PARTITION_DIR)/timing.tcl > $(PARTITION_BUILD)/$*/timing.ss.txt
	TIMING_DESIGN=$* TIMING_CORNER=ff TIMING_LIBS="$(call partition_value,$*,FF_LIB_FILES)" \
	TIMING_NETLIST=$(call partition_export,$*)/$*.v TIMING_SPEF=$(call partition_export,$*)/$*.spef \
	TIMING_SDC=$(call partition_export,$*)/$*.sdc \
	  sta -no_init -no_splash -exit $(PARTITION_DIR)/timing.tcl > $(PARTITION_BUILD)/$*/timing.ff.txt
	grep -h -E '^(corner|tns|wns|worst slack)' $(PARTITION_BUILD)/$*/timing.ss.txt $(PARTITION_BUILD)/$*/timing.ff.txt

# Static IR drop at the slow corner, from the M7 supply pins
# The partition's share of the static drop is given in percent of the slow
# corner's supply.
PARTITION_IR_SHARE ?= 4

.PHONY: partition-ir-%
partition-ir-%:
	IR_DESIGN=$* IR_LIBS="$(call partition_value,$*,SS_LIB_FILES)" \
	IR_SUPPLY=$(call partition_value,$*,WC_VOLTAGE) IR_SHARE=$(PARTITION_IR_SHARE) IR_PIN_LAYER=M7 \
	IR_ODB=$(call partition_export,$*)/$*.odb IR_SPEF=$(call partition_export,$*)/$*.spef \
	IR_SDC=$(call partition_export,$*)/$*.sdc IR_OUT=$(PARTITION_BUILD)/$*/ir.txt \
	  openroad -no_splash -exit $(PARTITION_DIR)/ir.tcl

# One flow setting of a design as ORFS reads it, for the checks
.PHONY: partition-setting-%
partition-setting-%:
	@echo $(call partition_value,$*,$(SETTING))

# Damaged copies of the export, which the abstract check must reject
.PHONY: partition-bad-inputs-%
partition-bad-inputs-%:
	SS_LIB_FILES="$(call partition_value,$*,SS_LIB_FILES)" FF_LIB_FILES="$(call partition_value,$*,FF_LIB_FILES)" \
	  tests/check_abstract_bad_inputs.sh $* $(call partition_export,$*)
