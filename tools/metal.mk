# Release 1.3's metal-only ECO on the base's top, mapped by gatesyn and wired by laypnr

METAL_BUILD := build/metal
METAL_HOME := $(abspath $(METAL_BUILD))
METAL_BASE := build/1g2/spare
METAL_BASE_TOP := $(METAL_BASE)/top
METAL_BASE_DEF := $(METAL_BASE_TOP)/jet_builder_7_eco.def
METAL_BASE_NETLIST := $(METAL_BASE_TOP)/synth/jet_builder.synth.v
METAL_BASE_SDC := $(abspath $(METAL_BASE_TOP))/orfs/results/asap7/jet_builder/eco/6_final.sdc
METAL_TILE_VIEWS := $(abspath $(METAL_BASE))/tile/views
METAL_TILE_GDS := $(abspath $(METAL_BASE))/tile/orfs/results/asap7/jet_tile/base/6_final.gds
METAL_FLAGS_NETLIST ?= build/flags/synth/jet_builder.synth.v
METAL_ORFS_HOME := $(abspath $(METAL_BASE_TOP))/orfs
METAL_RESULTS := $(METAL_ORFS_HOME)/results/asap7/jet_builder/metal
METAL_DEF := $(METAL_BUILD)/jet_builder_metal.def
METAL_VERILOG := $(METAL_BUILD)/jet_builder_metal.v

# The router keeps the change to M1 through M3 (the pins' layer and the two below the spine's
# buses), and the synthesis of the cone is barred from the kinds that a group holds once where
# the kinds held twice serve, so that the logic stays in fewer groups.
METAL_LAYERS := M2 M3
METAL_BARRED := AND2x2 OR2x2
METAL_BUFFER_UM := 60
METAL_PREFIX := eco_flags

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config_spare.mk WORK_HOME=$(METAL_ORFS_HOME) FLOW_VARIANT=metal \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=4 TILE_VIEWS=$(METAL_TILE_VIEWS) TILE_GDS=$(METAL_TILE_GDS) \
	SYNTH_NETLIST_FILES=$(abspath $(METAL_BASE_NETLIST)) DONT_USE_CELLS='$(TILE_DONT_USE)'

METAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(METAL_TILE_VIEWS)/jet_tile.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
METAL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
	AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

.PHONY: metal-cone metal-map metal-assign metal-route metal-wire metal-final metal-layout metal-checks \
	metal-signoff-part metal-signoff

# Cone: the flags netlist's new registers and the fan-in of bits 52 and 53, traced back to the
# base's registers and the tiles' pins
metal-cone: $(METAL_BUILD)/cone.txt

$(METAL_BUILD)/cone.txt: $(METAL_FLAGS_NETLIST) $(METAL_BASE_NETLIST) scripts/eco_cone.py
	mkdir -p $(METAL_BUILD)
	python3 scripts/eco_cone.py --patched $(METAL_FLAGS_NETLIST) --release $(METAL_BASE_NETLIST) \
		--prefix $(METAL_PREFIX) --library $(METAL_BASE)/tile/synth/jet_tile.synth.v --out $@

# Mapping: the cone's gates as Boolean functions, synthesised again with the spare kinds alone
metal-map: $(METAL_BUILD)/cone_mapped.v

$(METAL_BUILD)/cone.v: $(METAL_BUILD)/cone.txt scripts/eco_spares.py
	python3 scripts/eco_spares.py module --cone $< --liberty $(METAL_LIBERTY) --out $@ --map $(METAL_BUILD)/cone_map.json

$(METAL_BUILD)/cone_mapped.v: $(METAL_BUILD)/cone.v tools/synth_spares.tcl
	SPARE_BARRED='$(METAL_BARRED)' timeout 600 gatesyn tools/synth_spares.tcl $< $@ > $(METAL_BUILD)/cone_synth.log 2>&1 \
		|| (tail -20 $(METAL_BUILD)/cone_synth.log; exit 1)
	grep -A16 '=== eco_cone' $(METAL_BUILD)/cone_synth.log | grep 'cells\|ASAP7'

# Spares: each cell of the mapped cone and each new register on a free spare of its master, by
# place, with spare buffers on long wires and, after a round that missed hold, before the short ends
metal-assign: $(METAL_BUILD)/cone_mapped.v
	python3 scripts/eco_spares.py assign --mapped $< --map $(METAL_BUILD)/cone_map.json --base $(METAL_BASE_DEF) \
		--lef $(METAL_LEFS) --prefix $(METAL_PREFIX) --buffer-um $(METAL_BUFFER_UM) \
		--top-layer $(lastword $(METAL_LAYERS)) --exclude $(METAL_BUILD)/excluded.txt \
		$(if $(METAL_HOLD),--hold $(METAL_HOLD)) --out $(METAL_BUILD)/patched.def --report $(METAL_BUILD)/assignment.json

# Routing in a scratch session on the changed nets alone, every other net held as special
# wiring, then their wires spliced into the patched DEF
metal-route:
	mkdir -p $(METAL_RESULTS) $(METAL_ORFS_HOME)/logs/asap7/jet_builder/metal
	python3 scripts/eco_wires.py scratch --base $(METAL_BASE_DEF) --patched $(METAL_BUILD)/patched.def \
		--lef $(METAL_LEFS) --top-layer $(lastword $(METAL_LAYERS)) --plan $(METAL_BUILD)/plan.json \
		--out $(METAL_BUILD)/scratch.def --routes $(METAL_BUILD)/routes.txt --changed $(METAL_BUILD)/changed_nets.txt \
		--avoid $(METAL_BUILD)/avoid.txt
	ECO_SCRATCH_DEF=$(METAL_HOME)/scratch.def ECO_ROUTES=$(METAL_HOME)/routes.txt ECO_LAYERS='$(METAL_LAYERS)' \
		ECO_ROUTE_DRC=$(METAL_HOME)/scratch_drc.rpt ECO_ROUTED_DEF=$(METAL_HOME)/scratch_routed.def \
		timeout 1800 $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_metal_route.tcl RUN_LOG_NAME_STEM=8_metal_route \
		> $(METAL_BUILD)/route.log 2>&1
	grep 'DRT-9910\|Total wire length = ' $(METAL_BUILD)/route.log || true
	python3 scripts/eco_wires.py splice --base $(METAL_BASE_DEF) --patched $(METAL_BUILD)/patched.def \
		--lef $(METAL_LEFS) --plan $(METAL_BUILD)/plan.json --routed $(METAL_BUILD)/scratch_routed.def --out $(METAL_DEF)

# Choice and routing until the router reaches every pin: where it finds no way into a pin past
# the held wires (DRT-0073), a spare of the change is left out of the next choice, and an old pin
# where new pins join a tapped net gives way to the next nearest one
METAL_ATTEMPTS := 8
metal-wire:
	for attempt in $$(seq $(METAL_ATTEMPTS)); do \
		$(MAKE) --no-print-directory metal-assign || exit 1; \
		if $(MAKE) --no-print-directory metal-route; then exit 0; fi; \
		pin=$$(sed -n 's/.*DRT-0073\] No access point for \([^ ]*\) .*/\1/p' $(METAL_BUILD)/route.log | head -1); \
		[ -n "$$pin" ] || { tail -20 $(METAL_BUILD)/route.log; exit 1; }; \
		case $$pin in \
			spare_*) echo "metal-wire: no way into $$pin, its spare left out"; echo "$${pin%/*}" >> $(METAL_BUILD)/excluded.txt ;; \
			*) echo "metal-wire: no way into $$pin, new pins join its net elsewhere"; echo "$$pin" >> $(METAL_BUILD)/avoid.txt ;; \
		esac; \
	done; \
	echo "metal-wire: no route after $(METAL_ATTEMPTS) attempts"; exit 1

# The spliced layout checked, written as the variant's database, netlist and GDS, and timed
metal-final:
	ECO_DEF=$(abspath $(METAL_DEF)) ECO_LOG=$(METAL_HOME)/metal.log ECO_DRC=$(METAL_HOME)/metal_drc.rpt \
		ECO_CHANGED_NETS=$(METAL_HOME)/changed_nets.txt ECO_VERILOG=$(abspath $(METAL_VERILOG)) \
		ECO_START_SDC=$(METAL_BASE_SDC) ECO_TIMING=$(METAL_HOME)/timing.txt ECO_HOLD=$(METAL_HOME)/hold.txt \
		timeout 1800 $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_metal.tcl RUN_LOG_NAME_STEM=8_metal \
		> $(METAL_BUILD)/final.log 2>&1 || (tail -20 $(METAL_BUILD)/final.log; exit 1)
	timeout 1800 $(METAL_ORFS) do-gds > $(METAL_BUILD)/gds.log 2>&1 || (tail -20 $(METAL_BUILD)/gds.log; exit 1)
	cat $(METAL_BUILD)/metal.log

# The whole stage: a first round, and a second with spare buffers before the ends that the first
# left under the hold margin
metal-layout: $(METAL_BUILD)/cone_mapped.v
	rm -f $(METAL_BUILD)/hold.txt $(METAL_BUILD)/hold_round1.txt
	: > $(METAL_BUILD)/excluded.txt
	: > $(METAL_BUILD)/avoid.txt
	$(MAKE) --no-print-directory metal-wire
	$(MAKE) --no-print-directory metal-final
	if [ -s $(METAL_BUILD)/hold.txt ]; then \
		cp $(METAL_BUILD)/hold.txt $(METAL_BUILD)/hold_round1.txt && \
		$(MAKE) --no-print-directory metal-wire METAL_HOLD=$(METAL_BUILD)/hold_round1.txt && \
		$(MAKE) --no-print-directory metal-final; \
	fi

# The project's checks on the change's layout: the top floorplan check, scan shift, four-state
# reset on the flags' RTL, synthesis and layout netlist, and flat timing on the change's sign-off
METAL_CHECK_ARGS = GRADE=1g2 SPARE=1 CHECKS_BUILD=$(METAL_BUILD)/checks CHECK_TOP_STAGE=metal TOP_DEF=$(METAL_DEF) \
	CHECK_TOP_NETLIST=$(METAL_VERILOG) CHECK_TOP_SYNTH=$(METAL_FLAGS_NETLIST) \
	XCHECK_TOP_RTL_HOME=build/flags/src/rtl FLAT_TOP_SIGNOFF=$(METAL_BUILD)/signoff

metal-checks:
	$(MAKE) --no-print-directory -k floorplan-top scan-top xcheck-top flat-timing $(METAL_CHECK_ARGS)

# The layout and timing checks of the change's sign-off (the whole run is metal-signoff)
metal-signoff-part:
	signoff run -j 4 signoff/jet_builder_metal.toml --only frozen,equiv,parasitics,slack,clocks,electrical \
		--out $(METAL_BUILD)/signoff_part

METAL_SIGNOFF_THREADS ?= 4
metal-signoff:
	timeout 10800 signoff run -j $(METAL_SIGNOFF_THREADS) signoff/jet_builder_metal.toml --out $(METAL_BUILD)/signoff \
		$(METAL_SIGNOFF_ARGS)
