# Project checks beside sign-off: scan shift and four-state reset in poppy, flat timing in sta

CHECKS_BUILD := $(GRADE_BUILD)/checks
CHECKS_THREADS := 2
CHECKS_PYTHON := python3

# Furthest stage of each level that has a netlist and a DEF
CHECK_STAGES := 3_place 4_cts 5_route 6_final 7_eco
CHECK_TILE_STAGE ?= $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(and $(wildcard $(TILE_BUILD)/jet_tile_$(stage).v),\
	$(wildcard $(TILE_BUILD)/jet_tile_$(stage).def)),$(stage))))
CHECK_TOP_STAGE ?= $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(and $(wildcard $(TOP_BUILD)/jet_builder_$(stage).v),\
	$(wildcard $(TOP_BUILD)/jet_builder_$(stage).def)),$(stage))))
CHECK_TILE_NETLIST ?= $(if $(CHECK_TILE_STAGE),$(TILE_BUILD)/jet_tile_$(CHECK_TILE_STAGE).v)
CHECK_TOP_NETLIST ?= $(if $(CHECK_TOP_STAGE),$(TOP_BUILD)/jet_builder_$(CHECK_TOP_STAGE).v)
CHECK_TILE_SYNTH ?= $(TILE_NETLIST)
CHECK_TOP_SYNTH ?= $(TOP_NETLIST)

POPPY_SIM := timeout 3600 poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# Benches and RTL of the checks: the derivative's come from its assembled sources
CHECK_TB := $(if $(S18),$(S18_SRC)/tb,tb)
CHECK_RTL := $(if $(S18),$(S18_SRC)/rtl,rtl)
CHECK_SOURCES := $(if $(S18),$(S18_SRC)/assembled)

# Cell models for gate-level runs: the platform's RVT models, with copies renamed for the
# LVT and SLVT cells, which share their function. Timing is off (-nospecify).
CELL_MODEL_HOME := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(wildcard $(CELL_MODEL_HOME)/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS := $(CHECKS_BUILD)/cells/models.f

$(CELL_MODELS): $(CELL_MODEL_FILES)
	mkdir -p $(CHECKS_BUILD)/cells
	for file in $(CELL_MODEL_FILES) $(CELL_MODEL_HOME)/empty.v; do \
		for vt in L SL; do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$file > $(CHECKS_BUILD)/cells/$${vt}_$$(basename $$file); \
		done; \
	done
	{ ls $(CELL_MODEL_FILES) $(CELL_MODEL_HOME)/empty.v; ls $(abspath $(CHECKS_BUILD))/cells/*_asap7sc7p5t_*.v \
		$(abspath $(CHECKS_BUILD))/cells/*_empty.v; } > $@

.PHONY: floorplan-tile floorplan-top scan-tile scan-top xcheck-tile xcheck-top flat-timing checks

checks: floorplan-tile floorplan-top scan-tile scan-top xcheck-tile xcheck-top flat-timing

# Floorplan checks on each level's last stage
floorplan-tile:
	$(MAKE) --no-print-directory tile-check TILE_STAGE=$(CHECK_TILE_STAGE)

floorplan-top:
	$(MAKE) --no-print-directory top-check TOP_STAGE=$(CHECK_TOP_STAGE)

# Scan shift
# SCAN_FAULT=cut, swap, enable or clock shifts a scratch copy of the netlist with that fault.
SCAN_FAULT ?=
SCAN_SIM = $(POPPY_SIM) -nospecify --top scan_shift_tb --seed 1
SCAN_TILE_WORK = $(CHECKS_BUILD)/scan_tile$(if $(SCAN_FAULT),_$(SCAN_FAULT))
SCAN_TOP_WORK = $(CHECKS_BUILD)/scan_top$(if $(SCAN_FAULT),_$(SCAN_FAULT))

scan-tile: $(CELL_MODELS) $(CHECK_SOURCES)
	@test -n "$(CHECK_TILE_NETLIST)" || { echo "SCAN FAIL jet_tile: no placed netlist"; exit 1; }
	mkdir -p $(SCAN_TILE_WORK)
	$(CHECKS_PYTHON) scripts/netlist_fault.py --fault '$(SCAN_FAULT)' --netlist $(CHECK_TILE_NETLIST) \
		--out $(SCAN_TILE_WORK)/netlist.v
	$(CHECKS_PYTHON) scripts/scan_chains.py --netlist $(SCAN_TILE_WORK)/netlist.v --expect 3 \
		--work $(SCAN_TILE_WORK) --simulator '$(SCAN_SIM)' -- \
		$(CHECK_TB)/scan/scan_shift_tb.sv -f $(CELL_MODELS) $(SCAN_TILE_WORK)/netlist.v

scan-top: $(CELL_MODELS) $(CHECK_SOURCES)
	@test -n "$(CHECK_TOP_NETLIST)" || { echo "SCAN FAIL jet_builder: no placed netlist"; exit 1; }
	@test -n "$(CHECK_TILE_NETLIST)" || { echo "SCAN FAIL jet_builder: no placed tile netlist"; exit 1; }
	mkdir -p $(SCAN_TOP_WORK)
	$(CHECKS_PYTHON) scripts/netlist_fault.py --fault '$(SCAN_FAULT)' --netlist $(CHECK_TOP_NETLIST) \
		--out $(SCAN_TOP_WORK)/netlist.v
	$(CHECKS_PYTHON) scripts/scan_chains.py --netlist $(SCAN_TOP_WORK)/netlist.v \
		--tile $(CHECK_TILE_NETLIST) --expect 17 --work $(SCAN_TOP_WORK) \
		--simulator '$(SCAN_SIM) -D JET_TOP' -- \
		$(CHECK_TB)/scan/scan_shift_tb.sv $(CHECK_TB)/scan/scan_memories.sv -f $(CELL_MODELS) \
		$(CHECK_TILE_NETLIST) $(SCAN_TOP_WORK)/netlist.v

# Four-state reset
# Each view runs from an unknown start in poppy. XCHECK_FAULT names a reset that
# scripts/rtl_fault.py takes out of a scratch copy of the RTL; for a tile fault that copy is
# also synthesised, on two cores, because the RTL's if statements can hide an unknown. The
# shell lists the copy's files, since make expands the recipe before the fault script writes them.
XCHECK_FAULT ?=
XCHECK_SIM = $(POPPY_SIM) --seed 1

# Faulted copies. The derivative's are made from its assembled sources and kept in a folder of
# their own, apart from those sources and from the checks of its layouts.
XCHECK_FAULT_SOURCE := $(if $(S18),$(S18_SRC),.)
XCHECK_FAULT_BUILD := $(if $(S18),$(S18_BUILD)/xcheck_fault,$(CHECKS_BUILD))
XCHECK_TILE_WORK = $(if $(XCHECK_FAULT),$(XCHECK_FAULT_BUILD)/xcheck_tile_$(XCHECK_FAULT),$(CHECKS_BUILD)/xcheck_tile)
XCHECK_TOP_WORK = $(if $(XCHECK_FAULT),$(XCHECK_FAULT_BUILD)/xcheck_top_$(XCHECK_FAULT),$(CHECKS_BUILD)/xcheck_top)
XCHECK_TILE_RTL_HOME = $(if $(XCHECK_FAULT),$(XCHECK_TILE_WORK)/rtl,$(CHECK_RTL))
XCHECK_TOP_RTL_HOME = $(if $(XCHECK_FAULT),$(XCHECK_TOP_WORK)/rtl,$(if $(GRADE)$(S18),$(TOP_SOURCE_HOME)/rtl,rtl))
XCHECK_TILE_SYNTH = $(if $(XCHECK_FAULT),$(XCHECK_TILE_WORK)/synth/jet_tile.synth.v,$(CHECK_TILE_SYNTH))
XCHECK_FAULT_RUN = $(CHECKS_PYTHON) scripts/rtl_fault.py --source $(XCHECK_FAULT_SOURCE)
TWO_CORES = taskset -c $$($(CHECKS_PYTHON) -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:2])))')

# run VIEW ARGS: one simulation, its lines, and its name added to passed or failed
define XCHECK_RUN
run() { view=$$1; shift; \
	if $(XCHECK_SIM) +view=$$view "$$@" > $(XCHECK_DIR)/$$view.log 2>&1 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/$$view.log; then \
		passed="$$passed $$view"; else failed="$$failed $$view"; fi; \
	grep '^XCHECK\|^xcheck' $(XCHECK_DIR)/$$view.log | sed 's/^/  /'; \
	grep -q '^XCHECK' $(XCHECK_DIR)/$$view.log || tail -5 $(XCHECK_DIR)/$$view.log | sed 's/^/  /'; }
endef

xcheck-tile: XCHECK_DIR = $(XCHECK_TILE_WORK)
xcheck-tile: $(CELL_MODELS) $(CHECK_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	$(if $(XCHECK_FAULT),$(XCHECK_FAULT_RUN) --fault $(XCHECK_FAULT) --out $(abspath $(XCHECK_DIR)))
	$(if $(XCHECK_FAULT),JET_MODE=flow timeout 1800 $(TWO_CORES) gatesyn tools/synth_tile.tcl $(XCHECK_DIR)/synth \
		$(XCHECK_TILE_RTL_HOME)/jet_pkg.sv $$(ls $(XCHECK_TILE_RTL_HOME)/common/*.sv | LC_ALL=C sort) \
		$$(ls $(XCHECK_TILE_RTL_HOME)/tile/*.sv | LC_ALL=C sort) > $(XCHECK_DIR)/synth.log 2>&1 \
		|| { tail -5 $(XCHECK_DIR)/synth.log; echo "XCHECK ERROR jet_tile: the faulted copy did not synthesise"; exit 1; })
	@passed=""; failed=""; $(XCHECK_RUN); \
	run rtl --top jet_tile_xcheck_tb $(CHECK_TB)/xcheck/jet_tile_xcheck_tb.sv $(XCHECK_TILE_RTL_HOME)/jet_pkg.sv \
		$(XCHECK_TILE_RTL_HOME)/common/*.sv $(XCHECK_TILE_RTL_HOME)/tile/*.sv $(CHECK_TB)/models/ICGx1_ASAP7_75t_R.sv; \
	run synth -nospecify --top jet_tile_xcheck_tb $(CHECK_TB)/xcheck/jet_tile_xcheck_tb.sv -f $(CELL_MODELS) $(XCHECK_TILE_SYNTH); \
	$(if $(XCHECK_FAULT),,run layout_$(or $(CHECK_TILE_STAGE),none) -nospecify --top jet_tile_xcheck_tb \
		$(CHECK_TB)/xcheck/jet_tile_xcheck_tb.sv -f $(CELL_MODELS) $(or $(CHECK_TILE_NETLIST),no_tile_layout_netlist.v);) \
	if [ -n "$$failed" ]; then echo "XCHECK FAIL jet_tile:$$failed failed (passed:$${passed:- none})"; exit 1; fi; \
	echo "XCHECK PASS jet_tile:$$passed"

xcheck-top: XCHECK_DIR = $(XCHECK_TOP_WORK)
xcheck-top: $(CELL_MODELS) $(CHECK_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	$(if $(XCHECK_FAULT),$(XCHECK_FAULT_RUN) --fault $(XCHECK_FAULT) --out $(abspath $(XCHECK_DIR)))
	@passed=""; failed=""; $(XCHECK_RUN); \
	run rtl --top jet_builder_xcheck_tb $(CHECK_TB)/xcheck/jet_builder_xcheck_tb.sv $(XCHECK_TOP_RTL_HOME)/jet_pkg.sv \
		$(XCHECK_TOP_RTL_HOME)/common/*.sv $(XCHECK_TOP_RTL_HOME)/tile/*.sv $(XCHECK_TOP_RTL_HOME)/top/*.sv $(CHECK_TB)/models/*.sv; \
	$(if $(XCHECK_FAULT),,run synth -nospecify --top jet_builder_xcheck_tb $(CHECK_TB)/xcheck/jet_builder_xcheck_tb.sv \
		-f $(CELL_MODELS) $(CHECK_TB)/models/fakeregfile_64x64.sv $(CHECK_TB)/models/fakeregfile_128x64.sv $(CHECK_TILE_SYNTH) $(CHECK_TOP_SYNTH); \
	run layout_$(or $(CHECK_TOP_STAGE),none) -nospecify --top jet_builder_xcheck_tb $(CHECK_TB)/xcheck/jet_builder_xcheck_tb.sv -f $(CELL_MODELS) \
		$(CHECK_TB)/models/fakeregfile_64x64.sv $(CHECK_TB)/models/fakeregfile_128x64.sv $(or $(CHECK_TILE_NETLIST),no_tile_layout_netlist.v) \
		$(or $(CHECK_TOP_NETLIST),no_top_layout_netlist.v);) \
	if [ -n "$$failed" ]; then echo "XCHECK FAIL jet_builder:$$failed failed (passed:$${passed:- none})"; exit 1; fi; \
	echo "XCHECK PASS jet_builder:$$passed"

# Flat timing
# sta times the top with each tile instance linked to the tile's netlist, and each level alone,
# in both modes at SS and FF, on the netlists and parasitics of each level's whole sign-off run.
FLAT_TILE_SIGNOFF ?= build/signoff/jet_tile$(GRADE_SUFFIX)
FLAT_TOP_SIGNOFF ?= $(TOP_BUILD)/signoff
flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat
	$(CHECKS_PYTHON) scripts/flat_timing.py --jobs $(CHECKS_THREADS) --work $(CHECKS_BUILD)/flat \
		--tile-signoff $(FLAT_TILE_SIGNOFF) --top-signoff $(FLAT_TOP_SIGNOFF) --tile-views $(TILE_VIEWS) \
		--period $(or $(JET_PERIOD),943)
