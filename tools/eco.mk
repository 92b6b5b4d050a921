# Functional ECO of release 1.1 on release 1.0's top: the patched copy of the sources, its
# synthesis by gatesyn, and the layout stage that laypnr runs on the released database

ECO_BUILD := build/eco
ECO_HOME := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/event_number.patch
ECO_NETLIST := $(ECO_BUILD)/synth/jet_builder.synth.v
ECO_SOURCES := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/*/*.sv)) constraints/jet_builder.sdc

.PHONY: eco-src eco-synth eco-cone eco-layout

# The release's sources, copied and patched
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(ECO_PATCH)
	touch $@

# Synthesis of the patched copy, with the release's script and the tile's slow view
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth_top.tcl $(wildcard $(TILE_SLOW_LIB))
	mkdir -p $(ECO_BUILD)/synth
	cd $(ECO_SRC) && JET_MODE=flow timeout 1800 gatesyn $(CURDIR)/tools/synth_top.tcl $(ECO_HOME)/synth \
		$(wildcard $(abspath $(TILE_SLOW_LIB))) > $(ECO_HOME)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO_HOME)/synth/synth.log; exit 1)
	tail -4 $(ECO_BUILD)/synth/synth.log

# Edit list: the new registers' and changed outputs' fan-in cones in the patched netlist
ECO_EDITS := $(ECO_BUILD)/cone.txt
eco-cone: $(ECO_EDITS)

$(ECO_EDITS): $(ECO_NETLIST) $(TOP_NETLIST) scripts/eco_cone.py scripts/scan_chains.py
	python3 scripts/eco_cone.py --patched $(ECO_NETLIST) --release $(TOP_NETLIST) --out $@

# Layout: laypnr brings the cones into a copy of release 1.0's final database (after its
# timing ECO) as the variant "number", and the merge of that variant makes its GDS. The
# release's repair options apply: laypnr's -hold_missed_only pads only the ends that miss.
ECO_RESULTS := $(TOP_ORFS_HOME)/results/asap7/jet_builder/number
ECO_DEF := $(ECO_BUILD)/jet_builder_eco.def
eco-layout: $(ECO_EDITS)
	mkdir -p $(ECO_RESULTS) $(TOP_ORFS_HOME)/logs/asap7/jet_builder/number
	ECO_START_ODB=$(TOP_ECO_RESULTS)/6_final.odb ECO_START_SDC=$(TOP_ECO_RESULTS)/6_final.sdc \
		ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_RESULTS=$(ECO_RESULTS) ECO_LOG=$(ECO_HOME)/eco.log \
		ECO_CHANGES=$(ECO_HOME)/eco_changes.txt ECO_DEF=$(abspath $(ECO_DEF)) \
		ECO_VERILOG=$(ECO_HOME)/jet_builder_eco.v \
		ECO_SETUP_ARGS='$(TOP_ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(TOP_ECO_HOLD_ARGS)' \
		timeout 3600 $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_number.tcl RUN_LOG_NAME_STEM=8_number \
		> $(ECO_BUILD)/layout.log 2>&1 || (tail -20 $(ECO_BUILD)/layout.log; exit 1)
	timeout 3600 $(TOP_ORFS) FLOW_VARIANT=number do-gds > $(ECO_BUILD)/gds.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	cat $(ECO_BUILD)/eco.log
