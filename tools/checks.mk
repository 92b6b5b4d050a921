# Project checks beside sign-off: scan shift and four-state reset in poppy, flat timing in sta

CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
CHECKS_PYTHON := python3

# Furthest stage of each level that has a netlist
CHECK_TILE_NETLIST ?= $(lastword $(wildcard build/tile/jet_tile_3_place.v build/tile/jet_tile_5_route.v \
	build/tile/jet_tile_6_final.v))
CHECK_TOP_NETLIST ?= $(lastword $(wildcard build/top/jet_builder_3_place.v build/top/jet_builder_5_route.v \
	build/top/jet_builder_6_final.v))

POPPY_SIM := timeout 3600 poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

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

.PHONY: scan-tile scan-top xcheck-tile xcheck-top flat-timing checks

checks: scan-tile scan-top xcheck-tile xcheck-top flat-timing

# Scan shift
# SCAN_FAULT=cut, swap or enable shifts a scratch copy of the netlist with that fault.
SCAN_FAULT ?=
SCAN_SIM = $(POPPY_SIM) -nospecify --top scan_shift_tb --seed 1
SCAN_TILE_WORK = $(CHECKS_BUILD)/scan_tile$(if $(SCAN_FAULT),_$(SCAN_FAULT))
SCAN_TOP_WORK = $(CHECKS_BUILD)/scan_top$(if $(SCAN_FAULT),_$(SCAN_FAULT))

scan-tile: $(CELL_MODELS)
	@test -n "$(CHECK_TILE_NETLIST)" || { echo "SCAN FAIL jet_tile: no placed netlist"; exit 1; }
	mkdir -p $(SCAN_TILE_WORK)
	$(CHECKS_PYTHON) scripts/netlist_fault.py --fault '$(SCAN_FAULT)' --netlist $(CHECK_TILE_NETLIST) \
		--out $(SCAN_TILE_WORK)/netlist.v
	$(CHECKS_PYTHON) scripts/scan_chains.py --netlist $(SCAN_TILE_WORK)/netlist.v --expect 3 \
		--work $(SCAN_TILE_WORK) --simulator '$(SCAN_SIM)' -- \
		tb/scan/scan_shift_tb.sv -f $(CELL_MODELS) $(SCAN_TILE_WORK)/netlist.v

scan-top: $(CELL_MODELS)
	@test -n "$(CHECK_TOP_NETLIST)" || { echo "SCAN FAIL jet_builder: no placed netlist"; exit 1; }
	@test -n "$(CHECK_TILE_NETLIST)" || { echo "SCAN FAIL jet_builder: no placed tile netlist"; exit 1; }
	mkdir -p $(SCAN_TOP_WORK)
	$(CHECKS_PYTHON) scripts/netlist_fault.py --fault '$(SCAN_FAULT)' --netlist $(CHECK_TOP_NETLIST) \
		--out $(SCAN_TOP_WORK)/netlist.v
	$(CHECKS_PYTHON) scripts/scan_chains.py --netlist $(SCAN_TOP_WORK)/netlist.v \
		--tile $(CHECK_TILE_NETLIST) --expect 17 --work $(SCAN_TOP_WORK) \
		--simulator '$(SCAN_SIM) -D JET_TOP' -- \
		tb/scan/scan_shift_tb.sv tb/scan/scan_memories.sv -f $(CELL_MODELS) \
		$(CHECK_TILE_NETLIST) $(SCAN_TOP_WORK)/netlist.v
