# Test chip, arrangement two
export DESIGN_NAME = chip_grid
PARTITIONS = fft_part fec_part
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Floorplan
# Three rows of FFT, FEC and FFT, from the bottom row up, each FEC fed by the
# FFT on its left. Rows 0 and 1 face channel 1 with their clock ports and row
# 2 faces channel 2, channels being counted from 0 at the core's bottom edge.
export TOP_GRID = {u_fft0 u_fec0 u_fft3} {u_fft1 u_fec1 u_fft4} {u_fft2 u_fec2 u_fft5}
export TOP_GRID_CLOCK_CHANNELS = 1 1 2
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/grid_place.tcl

# Size the core from the columns' widths and the tallest partition
TOP_GRID_COLUMNS = fft_part fec_part fft_part
TOP_CORE_SIZE := $(shell awk -v columns="$(TOP_GRID_COLUMNS)" -v rows=$(words $(TOP_GRID_CLOCK_CHANNELS)) -v channel=$(TOP_CHANNEL) \
  '/^MACRO / { name = $$2 } /^ *SIZE / && name != "" { width[name] = $$2; if ($$4 > h) h = $$4; name = "" } \
   END { n = split(columns, column, " "); for (i = 1; i <= n; i++) w += width[column[i]]; \
         printf "%d %d", w + (n + 1) * channel + 0.999, rows * h + (rows + 1) * channel + 0.999 }' \
  $(foreach part,$(PARTITIONS),$(call partition_view,$(part),lef)))

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/grid_io.tcl
