# Test chip, arrangement three
export DESIGN_NAME = chip_mixed
PARTITIONS = fft_part fec_part
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Floorplan
# Nine partitions off a regular grid, in all four orientations, each given by
# the lower-left corner of its placed outline in um from the die's corner.
# Lane 0 sends its link through the narrow channel between u_fec1 and u_fft1,
# lane 1 runs its link down the channel on the stack's left, and u_fft4 sends
# its link off chip. The sizes are derived in the test chip document, and the
# placement script stops if the partitions' abstracts no longer fit them.
TOP_CORE_SIZE := 473 334
export TOP_PLACEMENT = \
  {u_fft0 28.000 77.280 MX} {u_fec0 260.261 72.940 R0} \
  {u_fec1 131.826 28.000 MX} {u_fft1 136.130 121.623 MY} \
  {u_fec2 28.000 224.818 MY} {u_fft2 140.435 229.161 R180} \
  {u_fec3 250.261 185.375 R180} {u_fft3 362.696 189.642 MY} \
  {u_fft4 372.696 64.000 R0}
export TOP_MIN_CHANNEL = 4.8
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/mixed_place.tcl

# Obstacles
# A block's footprint with its 2 um halo at the left die edge beside u_fft0,
# blocked for placement and for routing on M1 to M7, and a routing blockage on
# the trunk layers across the west end of the narrow channel. The routing
# blockages are drawn after the power grid, so the grid is the other tops' own.
export TOP_OBSTACLES = {block 0 133 28 158} {trunk 131.826 115 156 123}
export POST_PDN_TCL = $(TOP_FLOW)/obstacles.tcl

# Placement
# The clock, mode and reset ports go on the left edge near the bottom corner,
# far from the middle of the die.
export TOP_CONTROL_PORTS = left:12-24
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/mixed_io.tcl
