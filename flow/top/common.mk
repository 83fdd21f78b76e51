# Test chip top, settings up to placement
#
# The settings of later stages live in cts.mk and route.mk, so that a change
# there leaves the placed start alone.
SINOPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(SINOPE_ROOT)/flow/top

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Partition views, one export folder each
PARTITION_VIEWS ?= $(SINOPE_ROOT)/build/part/%/export
partition_view = $(subst %,$(1),$(PARTITION_VIEWS))/$(1).$(2)

export ADDITIONAL_LEFS = $(foreach part,$(PARTITIONS),$(call partition_view,$(part),lef))
export ADDITIONAL_LIBS = $(foreach part,$(PARTITIONS),$(call partition_view,$(part),ss.lib))
export ADDITIONAL_GDS = $(foreach part,$(PARTITIONS),$(call partition_view,$(part),gds))

# Corners
# Synthesis reads the slow corner. Every later stage times and repairs both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(call partition_view,$(part),ff.lib))

# Synthesis
# The partitions' threshold voltages, LVT first so that the clock tree
# builder takes LVT buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export VERILOG_FILES = $(SINOPE_ROOT)/rtl/top/$(DESIGN_NAME).v
export SDC_FILE = $(SINOPE_ROOT)/constraints/$(DESIGN_NAME).func.sdc

# Floorplan
# Partitions sit in rows of FFT and FEC pairs with a channel around each one.
# The die follows from the partitions' own sizes, so a rehardened partition
# moves the channels but never narrows them.
export TOP_CHANNEL ?= 24
export TOP_MARGIN ?= 4
export TOP_LANES_PER_ROW
TOP_CORE_SIZE := $(shell awk -v lanes=$(TOP_LANES_PER_ROW) -v channel=$(TOP_CHANNEL) \
  '/^ *SIZE / { width[++n] = $$2; height[n] = $$4; nextfile } \
   END { h = (height[1] > height[2]) ? height[1] : height[2]; w = lanes * (width[1] + width[2]) + (2 * lanes + 1) * channel; \
         printf "%d %d", w + 0.999, 2 * h + 3 * channel + 0.999 }' \
  $(foreach part,$(PARTITIONS),$(call partition_view,$(part),lef)))
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo $(TOP_CORE_SIZE) | awk -v m=$(TOP_MARGIN) '{print $$1 + m, $$2 + m}')
export DIE_AREA = 0 0 $(shell echo $(TOP_CORE_SIZE) | awk -v m=$(TOP_MARGIN) '{print $$1 + 2 * m, $$2 + 2 * m}')
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/dont_touch.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/io.tcl
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/clock_group.tcl

include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
