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

# Hold is repaired 15 ps beyond the constraints at both corners, against the base's 10, so
# that sign-off's hold at FF keeps the project's 10 ps margin. The flow's estimates read hold
# better than sign-off's extraction: by 1.3 ps in the first pass (+9.2 to +7.9 ps, into a region
# bank's write port) and by 1.8 ps at a margin of 15 (+13.2 ps, run top-c1). Hold repair keeps
# setup, which had +23 ps at global route and +105.8 ps in sign-off there.
export HOLD_SLACK_MARGIN = 15

# The ring inputs lost 5.6 ps from the flow to sign-off in top-c1 (+15.0 to +9.4 ps against
# their 15 ps allowance), so the flow repairs them against 25 ps. A margin of 20 everywhere
# instead took 9,300 more hold buffers (run top-c2).
export JET_RING_HOLD_FLOW = 25
