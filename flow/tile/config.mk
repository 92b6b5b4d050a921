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

# Corners: setup is repaired at SS and hold at FF in the same session
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock tree: BUFx12 cells on M5 wire values. Timing is repaired in the hook after the tree,
# once the constraints are read again, so that the port budgets follow the tree.
export PRE_CTS_TCL = $(TILE_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -max_slew 45 -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/clock_repair.tcl
export JET_TILE_SDC = $(PROJECT_DIR)/constraints/jet_tile.sdc
# Hold is repaired 14 ps beyond the constraints, since flat timing at the top reads hold
# inside the tile 4 to 6 ps worse than the tile alone.
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 5

# Routing and the final report
export POST_FINAL_REPORT_TCL = $(TILE_DIR)/final_timing.tcl
