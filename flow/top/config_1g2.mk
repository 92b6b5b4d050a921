# Jet builder top level, 1.2 GHz grade: the base settings at a core period of 833 ps

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export JET_PERIOD = 833

# Pins where the released top has them
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/tile/pins_placed.tcl
export JET_PIN_DEF = $(PROJECT_DIR)/build/top/jet_builder_6_final.def

# Keep-out: the grade's power map puts the hottest clear window of the spine at x 47.5 to
# 72.5 um, 10 um west of release 1.1's keep-out, in each of three placements without it
export JET_KEEPOUT_X = 47.5
