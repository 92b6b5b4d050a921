# Jet builder top level, 18-slot derivative (release 2.0): the base settings with the
# derivative's memories, its own outline from its tile, spare groups and keep-out

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan: all ten memories are fakeregfile_128x64, the region banks among them
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros_s18.tcl

# Keep-out, provisional: centred at 0.4 W in column 1 (W = 341.118 um) until the derivative's
# own power map (make s18-keepout-map) gives the hottest clear window. Column 1's banks move
# west to clear it.
export JET_KEEPOUT_X = 123.95

# Placement: spare groups after the first placement step, ahead of the scan segments
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/spares.tcl
