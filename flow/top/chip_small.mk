# Reduced test chip
export DESIGN_NAME = chip_small
PARTITIONS = fft_small fec_small
TOP_LANES_PER_ROW = 1
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Read no SLVT libraries. Every flow step of this top, its baseline and its
# trunk starts by reading Liberty at both corners, and each threshold voltage
# adds about 7 s to it. RVT stays, because the top's netlist and constraints
# name RVT cells.
export ASAP7_USE_VT = LVT RVT
