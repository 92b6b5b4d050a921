# Clustering tile, 18-slot derivative (release 2.0): the base settings on the derivative's
# sources, with its own outline and spare groups

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan: the core from the tile's cell area at 58%, 30 um wider than tall. The area is the
# trial synthesis's at 943 ps (1,651.0 um2 with 2,140 plain flops) with every flop counted as
# its scan flop and the eight spare groups added, 1,807.0 + 19.9 um2. A new figure here moves
# the outline, the die, the keep-out's provisional place and the top's feed points
# (make SLOTS=18 s18-feed-points).
export JET_TILE_CELL_AREA = 1826.9
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan_s18.tcl

# Placement: spare groups after the first placement step, ahead of the scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/spares.tcl
