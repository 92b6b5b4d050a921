# Truncation flags of release 1.3: the sources with the event number's and the flags' patches,
# their synthesis by gatesyn at the 1.2 GHz grade's period, and their function checks

FLAGS_BUILD := build/flags
FLAGS_HOME := $(abspath $(FLAGS_BUILD))
FLAGS_SRC := $(FLAGS_BUILD)/src
FLAGS_PATCHES := eco/event_number.patch eco/truncation_flags.patch
FLAGS_NETLIST := $(FLAGS_BUILD)/synth/jet_builder.synth.v
FLAGS_TILE_LIB := build/1g2/spare/tile/views/jet_tile_SS.lib
FLAGS_SOURCES := $(TOP_RTL) $(sort $(filter-out tb/s18/%,$(wildcard tb/*.sv tb/*.svh tb/*/*.sv))) constraints/jet_builder.sdc

.PHONY: flags-src flags-synth flags-function

# The sources, copied and patched in order
flags-src: $(FLAGS_SRC)/applied

$(FLAGS_SRC)/applied: $(FLAGS_PATCHES) $(FLAGS_SOURCES)
	rm -rf $(FLAGS_SRC)
	mkdir -p $(FLAGS_SRC)
	cp -r rtl tb constraints $(FLAGS_SRC)/
	rm -rf $(FLAGS_SRC)/rtl/s18 $(FLAGS_SRC)/tb/s18
	for patch_file in $(FLAGS_PATCHES); do \
		patch -d $(FLAGS_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch_file || exit 1; \
	done
	touch $@

# Synthesis of the patched copy at 833 ps, with the top's script and the grade tile's slow view
flags-synth: $(FLAGS_NETLIST)

$(FLAGS_NETLIST): export JET_PERIOD := 833
$(FLAGS_NETLIST): $(FLAGS_SRC)/applied tools/synth_top.tcl $(wildcard $(FLAGS_TILE_LIB))
	mkdir -p $(FLAGS_BUILD)/synth
	cd $(FLAGS_SRC) && JET_MODE=flow timeout 1800 gatesyn $(CURDIR)/tools/synth_top.tcl $(FLAGS_HOME)/synth \
		$(wildcard $(abspath $(FLAGS_TILE_LIB))) > $(FLAGS_HOME)/synth/synth.log 2>&1 \
		|| (tail -20 $(FLAGS_HOME)/synth/synth.log; exit 1)
	tail -4 $(FLAGS_BUILD)/synth/synth.log

# Function checks of the patched copy
flags-function: flags-src
	signoff run signoff/jet_builder_metal.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/flags_function
