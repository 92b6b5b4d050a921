# Jet builder top level on ASAP7, with the eight tiles as hardened blocks

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = jet_builder
export DESIGN_NICKNAME = jet_builder

# Synthesis: the netlist comes from the synthesis step outside the flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/top/synth/jet_builder.synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/jet_builder.sdc
export JET_MODE = flow
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# Blocks: the tile's abstract and views, and the register files
TILE_VIEWS ?= $(PROJECT_DIR)/build/tile/views
REGFILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/jet_tile.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/jet_tile_SS.lib $(REGFILE_LIBS)

# Corners: slow and fast, each with the tile's own view. The register files have a typical
# view alone, which serves both corners under the constraints' 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/jet_tile_SS.lib $(REGFILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/jet_tile_FF.lib $(REGFILE_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/tile/scan_swap.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree: an own trunk on the spine, the tree builder below it. Timing is repaired
# in the hook after the tree, once the constraints are read again, so that the port budgets
# follow the tree.
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export JET_TOP_SDC = $(PROJECT_DIR)/constraints/jet_builder.sdc
export JET_TILE_LIB = $(TILE_VIEWS)/jet_tile_SS.lib
# Hold is repaired 10 ps beyond the constraints at both corners: the tile is timed here by
# its views alone, and flat timing reads hold across a block some 6 ps worse.
export HOLD_SLACK_MARGIN = 10

# Routing, fill and the final report. The register files have no layout, and the tile's GDS
# is merged once its routed layout exists.
TILE_GDS ?= $(PROJECT_DIR)/build/tile/orfs/results/asap7/jet_tile/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(TILE_GDS))
export GDS_ALLOW_EMPTY = fakeregfile.*
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_layers.tcl
