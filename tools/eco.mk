# Functional ECO of release 1.1 on release 1.0's top: the patched copy of the sources, its
# synthesis by gatesyn, and the layout stage that laypnr runs on the released database

ECO_BUILD := build/eco
ECO_HOME := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/event_number.patch
ECO_NETLIST := $(ECO_BUILD)/synth/jet_builder.synth.v
ECO_SOURCES := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/*/*.sv)) constraints/jet_builder.sdc

.PHONY: eco-src eco-synth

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
