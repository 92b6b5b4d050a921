# Tile targets: gatesyn synthesises, laypnr runs the ORFS stages, eqcheck proves, signoff judges

TILE_BUILD := $(GRADE_BUILD)/tile
TILE_CONFIG := flow/tile/config$(GRADE_SUFFIX).mk
TILE_SIGNOFF_CONFIG := signoff/jet_tile$(GRADE_SUFFIX).toml
TILE_HOME := $(abspath $(TILE_BUILD))
TILE_ORFS_HOME := $(TILE_HOME)/orfs
TILE_RESULTS := $(TILE_ORFS_HOME)/results/asap7/jet_tile/base
TILE_LOGS := $(TILE_ORFS_HOME)/logs/asap7/jet_tile/base
TILE_NETLIST := $(TILE_BUILD)/synth/jet_tile.synth.v
TILE_THREADS := 4
TILE_RTL := rtl/jet_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_ORFS_HOME) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TILE_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

LAYPNR = laypnr -threads $(TILE_THREADS) -exit -no_splash

.PHONY: tile-synth tile-floorplan tile-place tile-ci tile-def tile-check tile-eqcheck \
	tile-early tile-timing tile-picture tile-views tile-clean tile-cts tile-grt tile-route \
	tile-signoff-timing tile-signoff

# Synthesis
tile-synth: $(TILE_NETLIST)

ifeq ($(S18),)
$(TILE_NETLIST): $(TILE_RTL) constraints/jet_tile.sdc tools/synth_tile.tcl
	mkdir -p $(TILE_BUILD)/synth
	JET_MODE=flow timeout 1800 gatesyn tools/synth_tile.tcl $(TILE_BUILD)/synth $(TILE_RTL) \
		> $(TILE_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TILE_BUILD)/synth/synth.log; exit 1)
	tail -4 $(TILE_BUILD)/synth/synth.log
else
# The derivative's tile is synthesised inside its assembled sources, where the script finds
# the package, the common units, the tile's units and the constraints by their usual paths.
$(TILE_NETLIST): $(S18_TILE_RTL) constraints/jet_tile.sdc tools/synth_tile.tcl | $(S18_SRC)/assembled
	mkdir -p $(TILE_BUILD)/synth
	cd $(S18_SRC) && JET_MODE=flow timeout 1800 gatesyn $(CURDIR)/tools/synth_tile.tcl $(TILE_HOME)/synth \
		> $(TILE_HOME)/synth/synth.log 2>&1 || (tail -20 $(TILE_HOME)/synth/synth.log; exit 1)
	tail -4 $(TILE_BUILD)/synth/synth.log
endif

# A grade's tile takes its pins from the released tile's routed DEF, which the 1.06 GHz
# grade's flow makes (GRADE empty, and no JET_PERIOD from this make)
TILE_PIN_DEF := $(if $(GRADE),build/tile/jet_tile_6_final.def)
ifneq ($(GRADE),)
build/tile/jet_tile_6_final.def:
	env -u JET_PERIOD $(MAKE) --no-print-directory GRADE= SPARE= tile-grt
	env -u JET_PERIOD $(MAKE) --no-print-directory GRADE= SPARE= tile-route
endif

# The flow starts from the synthesised netlist, copied in as its first result. make -o keeps
# ORFS from synthesising again, and from seeing a new netlist, so every change starts afresh.
# The derivative's own scripts (*_s18.tcl) start only the derivative's flow afresh.
TILE_FLOW_SCRIPTS := $(if $(S18),$(wildcard flow/tile/*.tcl),$(filter-out %_s18.tcl,$(wildcard flow/tile/*.tcl)))
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_FLOW_SCRIPTS) flow/tile/config.mk $(TILE_CONFIG) \
		$(TILE_PIN_DEF)
	rm -rf $(TILE_ORFS_HOME)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/jet_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc

# Floorplan, pins, grid and scan flops
tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v
	timeout 1800 $(TILE_ORFS) floorplan

# Placement and scan chains, through detailed placement
tile-place: tile-floorplan
	timeout 3600 $(TILE_ORFS) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-def TILE_STAGE=3_place

# Clock tree and the repair after it, then global route: each judged before the next
tile-cts: tile-place
	timeout 1800 $(TILE_ORFS) cts

tile-grt: tile-cts
	timeout 1800 $(TILE_ORFS) grt

# Detailed route, fill, final report and GDS, from the global route as it stands. The routed
# DEF and netlist are what sign-off reads.
tile-route:
	timeout 3600 $(TILE_ORFS) finish
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-def TILE_STAGE=6_final
	head -3 $(TILE_ORFS_HOME)/reports/asap7/jet_tile/base/6_final_timing.rpt

# CI: the flow through global placement, its checks, the proof and the early sign-off
tile-ci: $(TILE_RESULTS)/1_2_yosys.v
	timeout 1800 $(TILE_ORFS) floorplan $(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-def TILE_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-check TILE_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-eqcheck TILE_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-early TILE_STAGE=3_3_place_gp

TILE_STAGE ?= 3_place
TILE_DEF = $(TILE_BUILD)/jet_tile_$(TILE_STAGE).def

# DEF and netlist of a stage, for sign-off, the proof and pictures
tile-def:
	ODB=$(TILE_RESULTS)/$(TILE_STAGE).odb DEF=$(TILE_DEF) VERILOG=$(TILE_BUILD)/jet_tile_$(TILE_STAGE).v \
		$(LAYPNR) tools/write_def.tcl > $(TILE_BUILD)/write_def_$(TILE_STAGE).log 2>&1 \
		|| (tail -20 $(TILE_BUILD)/write_def_$(TILE_STAGE).log; exit 1)

tile-check:
	TILE_DEF=$(TILE_DEF) TILE_CONFIG=$(TILE_CONFIG) \
		openroad -exit -no_splash -threads $(TILE_THREADS) scripts/check_tile_floorplan.tcl

# Placed timing at SS, in the functional constraints unless TILE_MODE says otherwise
TILE_MODE ?= func
tile-timing:
	TILE_STAGE=$(TILE_STAGE) TILE_SDC=$(CURDIR)/constraints/jet_tile.sdc \
		TILE_REPORT=$(TILE_HOME)/timing_$(TILE_STAGE)_$(TILE_MODE).txt \
		$(TILE_ORFS) run JET_MODE=$(TILE_MODE) RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_$(TILE_STAGE) \
		> $(TILE_BUILD)/timing_$(TILE_STAGE).log 2>&1 || (tail -20 $(TILE_BUILD)/timing_$(TILE_STAGE).log; exit 1)
	head -12 $(TILE_BUILD)/timing_$(TILE_STAGE)_$(TILE_MODE).txt

# Proof of the stage's netlist against the RTL. The derivative's runs inside its assembled
# sources, where the script finds its RTL, and keeps its work folder in build/s18/eqcheck/tile
# so that nothing which reads the sources meets it.
ifeq ($(S18),)
tile-eqcheck:
	timeout 1800 tools/eqcheck_tile.sh $(TILE_BUILD)/jet_tile_$(TILE_STAGE).v $(TILE_BUILD)/synth/stages
else
tile-eqcheck: $(S18_SRC)/assembled
	cd $(S18_SRC) && timeout 1800 $(CURDIR)/tools/eqcheck_tile.sh $(TILE_HOME)/jet_tile_$(TILE_STAGE).v \
		$(TILE_HOME)/synth/stages $(abspath $(S18_BUILD))/eqcheck/tile
endif

# Views for the top: a Liberty model per corner, each in a session of its own with that corner
# alone, from constraints without drivers, and the abstract. They come from the routed tile
# unless TILE_VIEW_STAGE names another stage.
TILE_CORNERS := WC:SS TC:TT BC:FF
TILE_VIEW_STAGE ?= 6_final
tile-views:
	for pair in $(TILE_CORNERS); do \
		JET_VIEW=1 TILE_STAGE=$(TILE_VIEW_STAGE) TILE_SDC=$(CURDIR)/constraints/jet_tile.sdc \
		TILE_VIEWS=$(TILE_HOME)/views TILE_CORNER=$${pair#*:} \
		$(TILE_ORFS) run JET_MODE=func CORNERS= CORNER=$${pair%:*} RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl \
			RUN_LOG_NAME_STEM=views_$${pair#*:} > $(TILE_BUILD)/views_$${pair#*:}.log 2>&1 \
			|| { tail -20 $(TILE_BUILD)/views_$${pair#*:}.log; exit 1; }; \
	done
	ls -l $(TILE_BUILD)/views

tile-early:
	signoff run -j $(TILE_THREADS) --out $(TILE_BUILD)/signoff_early $(TILE_SIGNOFF_CONFIG) --early $(TILE_DEF)

# Sign-off of the routed tile: its timing groups alone, then every check (TILE_SIGNOFF_ARGS=--record
# renews the recorded figures)
tile-signoff-timing:
	timeout 3600 signoff run -j $(TILE_THREADS) $(TILE_SIGNOFF_CONFIG) --only slack,electrical,clocks \
		--out $(TILE_BUILD)/signoff_timing

tile-signoff:
	timeout 7200 signoff run -j $(TILE_THREADS) $(TILE_SIGNOFF_CONFIG) $(TILE_SIGNOFF_ARGS)

tile-picture:
	QT_QPA_PLATFORM=offscreen TILE_DEF=$(TILE_DEF) TILE_IMAGE=$(TILE_BUILD)/jet_tile_$(TILE_STAGE).png \
		TILE_ROUTED=$(if $(filter 6_%,$(TILE_STAGE)),1,0) \
		openroad -exit -no_splash -threads $(TILE_THREADS) flow/tile/picture.tcl

tile-clean:
	rm -rf $(TILE_BUILD)
