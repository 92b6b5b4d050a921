# Clustering tile, 1.2 GHz grade: the base settings at a core period of 833 ps

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export JET_PERIOD = 833

# Floorplan: release 1.1's core, 70.578 x 40.770 um in a 72.738 x 42.930 um outline
export JET_TILE_CORE = 70.578 40.770

# Pins where the released tile has them
export FOOTPRINT_TCL = $(TILE_DIR)/pins_placed.tcl
export JET_PIN_DEF = $(PROJECT_DIR)/build/tile/jet_tile_6_final.def
