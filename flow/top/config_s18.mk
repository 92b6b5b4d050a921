# Jet builder top level, 18-slot derivative (release 2.0): the base settings with the
# derivative's memories, its own outline from its tile, spare groups and keep-out

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan: all ten memories are fakeregfile_128x64, the region banks among them
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros_s18.tcl

# Keep-out: the hottest 25 um window of the spine west of centre, clear of the banks and the
# clock trunk, on the derivative's own power map (make s18-keepout-map: the top without the
# keep-out, routed, under the sustained workload). Its west edge is 82.5 um, in the channel
# between columns 0 and 1.
export JET_KEEPOUT_X = 82.5

# Placement: spare groups after the first placement step, ahead of the scan segments
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/spares.tcl
