# Top targets: gatesyn synthesises with the tiles as black boxes, laypnr runs the ORFS stages

TOP_BUILD := $(GRADE_BUILD)/top
TOP_CONFIG := flow/top/config$(GRADE_SUFFIX).mk
TOP_SIGNOFF_CONFIG := signoff/jet_builder$(GRADE_SUFFIX).toml
TOP_HOME := $(abspath $(TOP_BUILD))
TOP_ORFS_HOME := $(TOP_HOME)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/jet_builder/base
TOP_NETLIST := $(TOP_BUILD)/synth/jet_builder.synth.v
TOP_THREADS := 4
TOP_RTL := rtl/jet_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv))
TILE_VIEWS := $(TILE_HOME)/views
TILE_SLOW_LIB := $(TILE_VIEWS)/jet_tile_SS.lib
TILE_GDS := $(TILE_HOME)/orfs/results/asap7/jet_tile/base/6_final.gds

# A grade's top is built from the event number's patched copy of the sources (eco.mk), and
# the derivative's from the copy of its sources (s18.mk), rebuilt when its RTL changes
TOP_SOURCE_HOME := $(if $(S18),$(S18_SRC),$(if $(GRADE),build/eco/src,.))
TOP_SOURCES := $(if $(S18),$(S18_TOP_RTL) constraints/jet_builder.sdc,$(if $(GRADE),build/eco/src/applied,$(TOP_RTL) constraints/jet_builder.sdc))
TOP_SOURCE_COPY := $(if $(S18),$(S18_SRC)/assembled)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS_HOME) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-def top-early \
	top-early-synth top-picture top-timing top-check top-signoff-timing top-signoff top-eco

# Synthesis, timed against the tile's slow view
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) tools/synth_top.tcl $(wildcard $(TILE_SLOW_LIB)) | $(TOP_SOURCE_COPY)
	mkdir -p $(TOP_BUILD)/synth
	cd $(TOP_SOURCE_HOME) && JET_MODE=flow timeout 1800 gatesyn $(CURDIR)/tools/synth_top.tcl $(TOP_HOME)/synth \
		$(wildcard $(abspath $(TILE_SLOW_LIB))) > $(TOP_HOME)/synth/synth.log 2>&1 \
		|| (tail -20 $(TOP_HOME)/synth/synth.log; exit 1)
	tail -4 $(TOP_BUILD)/synth/synth.log

# A grade's top takes its pins from the released top's final DEF, as the tile does
TOP_PIN_DEF := $(if $(GRADE),build/top/jet_builder_6_final.def)
ifneq ($(GRADE),)
build/top/jet_builder_6_final.def: build/tile/jet_tile_6_final.def
	env -u JET_PERIOD $(MAKE) --no-print-directory GRADE= SPARE= tile-views
	for stage in top-place top-cts top-grt top-route top-final; do \
		env -u JET_PERIOD $(MAKE) --no-print-directory GRADE= SPARE= $$stage || exit 1; \
	done
endif

# As for the tile, a new netlist or flow script starts the flow afresh
TOP_FLOW_SCRIPTS := $(if $(S18),$(wildcard flow/top/*.tcl),$(filter-out %_s18.tcl,$(wildcard flow/top/*.tcl)))
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_FLOW_SCRIPTS) flow/top/config.mk $(TOP_CONFIG) \
		flow/tile/scan_swap.tcl flow/tile/pins_placed.tcl flow/tile/spare_cells.tcl $(TOP_PIN_DEF)
	rm -rf $(TOP_ORFS_HOME)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/jet_builder.sdc $(TOP_RESULTS)/1_2_yosys.sdc

# Floorplan with the tiles, banks, jet buffer and keep-out; placement through detailed placement
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	timeout 1800 $(TOP_ORFS) floorplan

top-place: top-floorplan
	timeout 3600 $(TOP_ORFS) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=3_place

# Clock tree and timing repair; global routing with its repair; detailed routing; final
# report and GDS. Each stage starts from the database that the one before it saved.
top-cts:
	timeout 2400 $(TOP_ORFS) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=4_cts

top-grt:
	timeout 3600 $(TOP_ORFS) grt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=5_1_grt

top-route:
	timeout 5400 $(TOP_ORFS) route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=5_route

top-final:
	timeout 3600 $(TOP_ORFS) do-finish
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=6_final

# GDS of the final layout, merged with the cells' and the routed tile's
top-gds:
	@test -f $(TILE_GDS) || { echo "no routed tile GDS at $(TILE_GDS)"; exit 1; }
	timeout 3600 $(TOP_ORFS) do-gds

# Timing ECO on the final database, after the GDS: laypnr repairs and reroutes the touched
# nets, and the merge of the ECO variant makes its GDS. Sign-off reads its DEF and GDS.
# laypnr's hold repair also pads ends that already meet the margin; -hold_missed_only keeps
# the ECO to the ends that miss it, and -skip_last_gasp leaves the clock trees alone.
TOP_ECO_RESULTS := $(TOP_ORFS_HOME)/results/asap7/jet_builder/eco
TOP_ECO_SETUP_ARGS := -skip_last_gasp
TOP_ECO_HOLD_ARGS := -hold_missed_only
top-eco:
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ORFS_HOME)/logs/asap7/jet_builder/eco
	ECO_RESULTS=$(TOP_ECO_RESULTS) ECO_LOG=$(TOP_HOME)/eco.log ECO_CHANGES=$(TOP_HOME)/eco_changes.txt \
		ECO_SIGNOFF=$(TOP_HOME)/signoff ECO_START_DEF=$(TOP_HOME)/jet_builder_6_final.def \
		ECO_DEF=$(TOP_HOME)/jet_builder_7_eco.def ECO_VERILOG=$(TOP_HOME)/jet_builder_7_eco.v \
		ECO_SETUP_ARGS='$(TOP_ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(TOP_ECO_HOLD_ARGS)' \
		timeout 3600 $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		> $(TOP_BUILD)/eco_run.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_run.log; exit 1)
	timeout 3600 $(TOP_ORFS) FLOW_VARIANT=eco do-gds > $(TOP_BUILD)/eco_gds.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/eco_gds.log; exit 1)
	cat $(TOP_BUILD)/eco.log

TOP_STAGE ?= 3_place
TOP_DEF = $(TOP_BUILD)/jet_builder_$(TOP_STAGE).def

top-def:
	ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb DEF=$(TOP_DEF) VERILOG=$(TOP_BUILD)/jet_builder_$(TOP_STAGE).v \
		laypnr -threads $(TOP_THREADS) -exit -no_splash tools/write_def.tcl \
		> $(TOP_BUILD)/write_def_$(TOP_STAGE).log 2>&1 || (tail -20 $(TOP_BUILD)/write_def_$(TOP_STAGE).log; exit 1)

# Early sign-off: on the placed DEF where there is one, else on the synthesised netlist
top-early:
	signoff run -j $(TOP_THREADS) $(TOP_SIGNOFF_CONFIG) --early $(TOP_DEF) --out $(TOP_BUILD)/signoff_early

top-early-synth: $(TOP_NETLIST)
	signoff run -j $(TOP_THREADS) $(TOP_SIGNOFF_CONFIG) --early $(TOP_NETLIST) --out $(TOP_BUILD)/signoff_early

top-picture:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_DEF) TOP_IMAGE=$(TOP_BUILD)/jet_builder_$(TOP_STAGE).png \
		TILE_LEF=$(TILE_VIEWS)/jet_tile.lef openroad -exit -no_splash -threads $(TOP_THREADS) flow/top/picture.tcl

# Timing of a stage at both corners, in the functional constraints unless TOP_MODE says otherwise
TOP_MODE ?= func
top-timing:
	TOP_STAGE=$(TOP_STAGE) TOP_SDC=$(CURDIR)/constraints/jet_builder.sdc \
		TOP_REPORT=$(TOP_HOME)/timing_$(TOP_STAGE)_$(TOP_MODE).txt \
		$(TOP_ORFS) run JET_MODE=$(TOP_MODE) RUN_SCRIPT=$(CURDIR)/flow/top/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_$(TOP_STAGE) \
		> $(TOP_BUILD)/timing_$(TOP_STAGE).log 2>&1 || (tail -20 $(TOP_BUILD)/timing_$(TOP_STAGE).log; exit 1)
	head -3 $(TOP_BUILD)/timing_$(TOP_STAGE)_$(TOP_MODE).txt

# Sign-off: timing and electrical checks between layouts, and the whole run on the final one
top-signoff-timing:
	signoff run -j $(TOP_THREADS) $(TOP_SIGNOFF_CONFIG) --only slack,electrical --out $(TOP_BUILD)/signoff_timing

# TOP_SIGNOFF_ARGS=--record renews the recorded figures
TOP_SIGNOFF_THREADS ?= $(TOP_THREADS)
top-signoff:
	timeout 10800 signoff run -j $(TOP_SIGNOFF_THREADS) $(TOP_SIGNOFF_CONFIG) --out $(TOP_BUILD)/signoff \
		$(TOP_SIGNOFF_ARGS)

# The derivative's memories are all of one kind, so its floorplan has a check of its own
TOP_CHECK_SCRIPT := scripts/check_top_floorplan$(if $(S18),_s18).tcl
top-check:
	TOP_DEF=$(TOP_DEF) TOP_CONFIG=$(TOP_CONFIG) TILE_LEF=$(TILE_VIEWS)/jet_tile.lef \
		openroad -exit -no_splash -threads $(TOP_THREADS) $(TOP_CHECK_SCRIPT)

# Picture of the event number ECO's layout with its added cells and rerouted nets highlighted
top-picture-eco:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO_DEF) TOP_IMAGE=$(ECO_BUILD)/jet_builder_eco.png \
		ECO_CHANGES=$(ECO_HOME)/eco_changes.txt TILE_LEF=$(TILE_VIEWS)/jet_tile.lef \
		timeout 600 openroad -no_splash -gui $(CURDIR)/flow/top/picture_eco.tcl

# Picture of a top layout with its spare groups highlighted, and the spares and nets that a change
# used when SPARE_USED lists them
SPARE_USED ?=
top-picture-spare:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_DEF) TOP_IMAGE=$(TOP_BUILD)/jet_builder_$(TOP_STAGE)_spare.png \
		SPARE_USED=$(SPARE_USED) TILE_LEF=$(TILE_VIEWS)/jet_tile.lef \
		timeout 600 openroad -no_splash -gui $(CURDIR)/flow/top/picture_spare.tcl
