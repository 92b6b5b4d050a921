# Functional ECO of release 1.1 on release 1.0's top: the patched copy of the sources, its
# synthesis by gatesyn, and the layout stage that laypnr runs on the released database

ECO_BUILD := build/eco
ECO_HOME := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/event_number.patch
ECO_NETLIST := $(ECO_BUILD)/synth/jet_builder.synth.v
ECO_SOURCES := $(TOP_RTL) $(sort $(filter-out tb/s18/%,$(wildcard tb/*.sv tb/*.svh tb/*/*.sv))) constraints/jet_builder.sdc

.PHONY: eco-src eco-synth eco-cone eco-layout

# The release's sources, copied and patched
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	rm -rf $(ECO_SRC)/rtl/s18 $(ECO_SRC)/tb/s18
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

# Sign-off of the ECO's top (ECO_SIGNOFF_ARGS=--record renews the recorded figures; the
# Makefile sets it from SIGNOFF_ARGS, so it gets no default here), and the
# project's checks on its layout: the tile's own checks, and the top's on the ECO's DEF,
# netlist and sign-off run, with the patched copy's RTL and synthesis
ECO_SIGNOFF_THREADS ?= $(TOP_SIGNOFF_THREADS)
ECO_CHECK_ARGS = CHECKS_BUILD=$(ECO_BUILD)/checks CHECK_TOP_STAGE=eco TOP_DEF=$(ECO_DEF) \
	CHECK_TOP_NETLIST=$(ECO_BUILD)/jet_builder_eco.v CHECK_TOP_SYNTH=$(ECO_NETLIST) \
	XCHECK_TOP_RTL_HOME=$(ECO_SRC)/rtl FLAT_TOP_SIGNOFF=$(ECO_BUILD)/signoff

.PHONY: eco-signoff eco-signoff-timing eco-checks eco-function

eco-signoff:
	timeout 10800 signoff run -j $(ECO_SIGNOFF_THREADS) signoff/jet_builder_eco.toml --out $(ECO_BUILD)/signoff \
		$(ECO_SIGNOFF_ARGS)

eco-signoff-timing:
	signoff run -j $(TOP_THREADS) signoff/jet_builder_eco.toml --only frozen,parasitics,slack,clocks,electrical \
		--out $(ECO_BUILD)/signoff_timing

eco-checks:
	$(MAKE) --no-print-directory -k floorplan-top scan-top xcheck-top flat-timing $(ECO_CHECK_ARGS)

# Function checks of the patched copy, as CI runs them
eco-function: eco-src
	signoff run signoff/jet_builder_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/eco_function
