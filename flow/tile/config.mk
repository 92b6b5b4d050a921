# Clustering tile on ASAP7

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = jet_tile
export DESIGN_NICKNAME = jet_tile

# Synthesis: the netlist comes from the synthesis step outside the flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/tile/synth/jet_tile.synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/jet_tile.sdc
export JET_MODE ?= flow
export CORNER = WC
# LVT first gives the flops and clock buffers; the RVT library serves the clock gate cell alone.
export ASAP7_USE_VT = LVT SLVT RVT

# Floorplan
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
