# DRC windows of the derivative's top

S18_DRC := $(S18_BUILD)/drc
S18_DRC_CONFIG ?= signoff/jet_builder_s18.toml
S18_DRC_DEF ?= $(S18_BUILD)/top/jet_builder_6_final.def
S18_DRC_SIGNOFF ?= $(S18_BUILD)/top/signoff
S18_DRC_TILE_LEF ?= $(S18_BUILD)/tile/views/jet_tile.lef
S18_DRC_LEFS ?= $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(S18_DRC_TILE_LEF)
S18_DRC_DRAWS ?= $(S18_DRC)/signoff/drc $(shell ls -d $(S18_DRC)/seed_*/drc 2>/dev/null | sort -V)
S18_DRC_SCREENS ?= $(shell ls -d $(S18_DRC)/screens/screen_* 2>/dev/null | sort -V)
S18_DRC_WINDOWS = python3 scripts/drc_windows.py --own --def $(S18_DRC_DEF) $(addprefix --lef ,$(S18_DRC_LEFS))

.PHONY: s18-drc-signoff-draw s18-drc-seed s18-drc-windows

# Sign-off's own draw. Its clips are linked into build/s18/drc/signoff for as long as they are
# listed, because the list is written beside the clips and the sign-off folder is left as it is.
s18-drc-signoff-draw:
	rm -rf $(S18_DRC)/signoff
	mkdir -p $(S18_DRC)/signoff/drc
	cp $(S18_DRC_SIGNOFF)/report.json $(S18_DRC)/signoff/
	ln -s $(abspath $(S18_DRC_SIGNOFF))/drc/window*.gds $(S18_DRC)/signoff/drc/
	$(S18_DRC_WINDOWS) --drc $(S18_DRC)/signoff/drc > $(S18_DRC)/signoff/windows.log; \
		grep -q '^DRC WINDOWS' $(S18_DRC)/signoff/windows.log || { cat $(S18_DRC)/signoff/windows.log; exit 1; }
	rm -f $(S18_DRC)/signoff/drc/window*.gds
	cat $(S18_DRC)/signoff/windows.log

# One more draw to its end, with SEED=N
s18-drc-seed:
	test -n "$(SEED)"
	signoff run $(S18_DRC_CONFIG) --only drc --seed $(SEED) -j 3 --out $(S18_DRC)/seed_$(SEED)

# Windows of the top's own cells that the passing draws hold, and which screens would hold the rest
s18-drc-windows:
	mkdir -p $(S18_DRC)
	$(S18_DRC_WINDOWS) --list $(addprefix --drc ,$(S18_DRC_DRAWS)) $(addprefix --screen ,$(S18_DRC_SCREENS)) \
		> $(S18_DRC)/windows.txt; status=$$?; cat $(S18_DRC)/windows.txt; exit $$status
