# The 18-slot derivative (release 2.0): its sources are release 1.x's with the files under
# rtl/s18 and tb/s18 in place of those of the same path, assembled in build/s18/src. The copy
# is assembled beside it and then only changed files are replaced, because runs of sign-off and
# the flow read the folder while the sources are assembled again. The Makefile names the
# folders (S18_BUILD, S18_SRC), and SLOTS=18 points every level target there.

S18_OWN := $(sort $(shell find rtl/s18 tb/s18 -type f 2>/dev/null))
S18_SHARED := $(sort $(shell find rtl tb constraints -path rtl/s18 -prune -o -path tb/s18 -prune -o -type f -print))

.PHONY: s18-src s18-function-tile s18-function-top s18-feed-points s18-keepout-map

s18-src: $(S18_SRC)/assembled

$(S18_SRC)/assembled: $(S18_OWN) $(S18_SHARED)
	rm -rf $(S18_SRC).new
	mkdir -p $(S18_SRC).new $(S18_SRC)
	cp -r rtl tb constraints $(S18_SRC).new/
	rm -rf $(S18_SRC).new/rtl/s18 $(S18_SRC).new/tb/s18
	cp -r rtl/s18/. $(S18_SRC).new/rtl/
	if [ -d tb/s18 ]; then cp -r tb/s18/. $(S18_SRC).new/tb/; fi
	rsync -rl --delete --checksum $(S18_SRC).new/rtl $(S18_SRC).new/tb $(S18_SRC).new/constraints $(S18_SRC)/
	rm -rf $(S18_SRC).new
	touch $@

# Function checks of both levels, as CI runs them
s18-function-tile: $(S18_SRC)/assembled
	signoff run signoff/jet_tile_s18.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/s18_tile_function

s18-function-top: $(S18_SRC)/assembled
	signoff run signoff/jet_builder_s18.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/s18_top_function

# Feed points of the top's drop analysis, one 16 um pad a rail every 50 um on three rows, from
# the M9 straps and the die of a placed layout. The script rewrites the [power] sources of the
# top's sign-off configuration, so a new outline needs this once, and the result is committed.
S18_FEED_DEF ?= $(S18_BUILD)/top/jet_builder_3_place.def
s18-feed-points:
	python3 flow/top/feed_points_s18.py --def $(S18_FEED_DEF) --config signoff/jet_builder_s18.toml

# Power map for the keep-out: the top built without it through detailed routing in
# build/s18/nokeep from the derivative's synthesis, the power of the sustained workload on that
# layout, and the hottest 25 um window of the spine west of centre clear of the banks and the
# clock trunk's row. The power check needs routed nets for its extraction, so a placed layout
# is not enough.
S18_NOKEEP := $(S18_BUILD)/nokeep
S18_NOKEEP_MAKE = JET_KEEPOUT=off $(MAKE) --no-print-directory SLOTS=18 TOP_BUILD=$(S18_NOKEEP) \
	TOP_NETLIST=$(S18_BUILD)/top/synth/jet_builder.synth.v
s18-keepout-map:
	$(MAKE) --no-print-directory SLOTS=18 top-synth
	for stage in top-place top-cts top-grt top-route; do \
		$(S18_NOKEEP_MAKE) $$stage || exit 1; \
	done
	sed -e '/^\[frozen\]/,/^$$/d' -e 's|^def = .*|def = "$(S18_NOKEEP)/jet_builder_5_route.def"|' \
		signoff/jet_builder_s18.toml > $(S18_NOKEEP)/jet_builder_s18_nokeep.toml
	signoff run -j 4 $(S18_NOKEEP)/jet_builder_s18_nokeep.toml --only power --out $(S18_NOKEEP)/signoff_power
	python3 scripts/hot_window.py --power $(S18_NOKEEP)/signoff_power/power/instances.tsv \
		--def $(S18_NOKEEP)/jet_builder_5_route.def \
		$$(sed -n 's/^Spine: y \([0-9.]*\) to \([0-9.]*\) um, clock trunk at y \([0-9.]*\) um$$/--spine \1 \2 --trunk \3/p' \
			$(S18_NOKEEP)/orfs/logs/asap7/jet_builder/base/2_*.log | head -1) \
		> $(S18_NOKEEP)/hot_window.txt || { cat $(S18_NOKEEP)/hot_window.txt; exit 1; }
	cat $(S18_NOKEEP)/hot_window.txt
