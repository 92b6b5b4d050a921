# Hand-off views of both levels: laypnr writes them from the final databases, KLayout checks the
# GDS and openroad reads the abstracts with the timing views

HANDOFF_DIR := $(GRADE_BUILD)/handoff
HANDOFF_SCRATCH := $(GRADE_BUILD)/h_handoff
HANDOFF_THREADS := 2
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

# Final databases and the runs that made them. Release 1.1's top is the event number ECO's
# (variant number, signed off in build/eco/signoff); release 1.0's is the timing ECO's:
#   make handoff HANDOFF_RELEASE=1.0 HANDOFF_TOP_VARIANT=eco HANDOFF_TOP_SIGNOFF=build/top/signoff \
#       HANDOFF_TOP_DEF=build/top/jet_builder_7_eco.def HANDOFF_TOP_RUN=top-r3
# GRADE=1g2 SPARE=1 writes release 1.3 into build/1g2/spare/handoff: the spare base's tile and
# the top of the metal-only ECO on the base, with a list of each level's spare cells.
ifneq ($(SPARE),)
HANDOFF_RELEASE ?= 1.3
HANDOFF_TILE_SIGNOFF ?= build/signoff/jet_tile_spare
HANDOFF_TOP_SIGNOFF ?= build/metal/signoff
HANDOFF_TOP_DEF ?= build/metal/jet_builder_metal.def
HANDOFF_TILE_RUN ?= tile-s2
HANDOFF_TOP_RUN ?= top-metal2
HANDOFF_TOP_VARIANT ?= metal
HANDOFF_SPARES ?= 1
endif
# GRADE=1g2 writes release 1.2, the 1.2 GHz grade, from build/1g2 into build/1g2/handoff.
ifeq ($(GRADE),1g2)
HANDOFF_RELEASE ?= 1.2
HANDOFF_TILE_SIGNOFF ?= build/signoff/jet_tile_1g2
HANDOFF_TOP_SIGNOFF ?= $(TOP_BUILD)/signoff
HANDOFF_TOP_DEF ?= $(TOP_BUILD)/jet_builder_7_eco.def
HANDOFF_TILE_RUN ?= tile-g2
HANDOFF_TOP_RUN ?= top-g3
HANDOFF_TOP_VARIANT ?= eco
endif
# SLOTS=18 writes release 2.0, the 18-slot derivative, from build/s18 into build/s18/handoff.
# Its top has no timing ECO stage, so the flow's final layout is the one signed off and handed
# over. All ten memories are fakeregfile_128x64, the top has 61 spare groups, and no change has
# used a spare yet. Its views also hold each level's DEF as sign-off reads it.
ifneq ($(S18),)
HANDOFF_RELEASE ?= 2.0
HANDOFF_TILE_SIGNOFF ?= build/signoff/jet_tile_s18
HANDOFF_TOP_SIGNOFF ?= $(TOP_BUILD)/signoff
HANDOFF_TOP_DEF ?= $(TOP_BUILD)/jet_builder_6_final.def
HANDOFF_TILE_RUN ?= tile-d1
HANDOFF_TOP_RUN ?= top-c3
HANDOFF_TOP_VARIANT ?= base
HANDOFF_SPARES ?= 1
HANDOFF_DEF ?= 1
HANDOFF_TOP_SPARE_GROUPS ?= 61
HANDOFF_SPARE_USED ?=
HANDOFF_REGFILES ?= fakeregfile_128x64=10

# The top's ring inputs take JET_RING_HOLD, which the Makefile exports for the derivative. The
# written constraints must carry it without the variable, so their read-back checks the value.
handoff-top: export HANDOFF_RING_HOLD = $(JET_RING_HOLD)
endif
HANDOFF_RELEASE ?= 1.1
HANDOFF_TILE_BUILD ?= $(TILE_BUILD)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TILE_SIGNOFF ?= build/signoff/jet_tile
HANDOFF_TOP_SIGNOFF ?= build/eco/signoff
HANDOFF_TILE_DEF ?= $(HANDOFF_TILE_BUILD)/jet_tile_6_final.def
HANDOFF_TOP_DEF ?= build/eco/jet_builder_eco.def
HANDOFF_TILE_RUN ?= tile-r2
HANDOFF_TOP_RUN ?= top-number2
HANDOFF_TOP_VARIANT ?= number

HANDOFF_TILE_RESULTS = $(abspath $(HANDOFF_TILE_BUILD))/orfs/results/asap7/jet_tile/base
HANDOFF_TOP_RESULTS = $(abspath $(HANDOFF_TOP_BUILD))/orfs/results/asap7/jet_builder/$(HANDOFF_TOP_VARIANT)
HANDOFF_TILE_VIEWS = $(abspath $(HANDOFF_TILE_BUILD))/views
HANDOFF_TILE_OUT = $(abspath $(HANDOFF_DIR))/jet_tile
HANDOFF_TOP_OUT = $(abspath $(HANDOFF_DIR))/jet_builder

# Sessions run the flow's own set-up in a scratch work folder, so that nothing is written
# beside the databases. CORNERS and the lists are expanded by the flow's make.
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=/usr/local/bin/laypnr \
	NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TILE_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
	WORK_HOME=$(abspath $(HANDOFF_SCRATCH))/tile
HANDOFF_TOP_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(abspath $(HANDOFF_SCRATCH))/top TILE_VIEWS=$(HANDOFF_TILE_VIEWS)
HANDOFF_TILE_CORNERS = CORNERS='SS TT FF' SS_LIB_FILES='$$(WC_NLDM_LIB_FILES)' \
	TT_LIB_FILES='$$(TC_NLDM_LIB_FILES)' FF_LIB_FILES='$$(BC_NLDM_LIB_FILES)'
HANDOFF_TOP_CORNERS = CORNERS='SS TT FF' \
	SS_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(HANDOFF_TILE_VIEWS)/jet_tile_SS.lib $$(REGFILE_LIBS)' \
	TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_TILE_VIEWS)/jet_tile_TT.lib $$(REGFILE_LIBS)' \
	FF_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(HANDOFF_TILE_VIEWS)/jet_tile_FF.lib $$(REGFILE_LIBS)'
HANDOFF_MODES := func shift
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_VIEWS_CHECK = openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_views_check.tcl

# SPEF of each corner: sign-off's extraction, or the flow's own where sign-off has not run
# (sign-off folder, flow results, output stem)
define handoff_spef
	for corner in SS TT FF; do \
		if test -f $(1)/parasitics/$$corner.spef; then \
			cp $(1)/parasitics/$$corner.spef $(3)$$corner.spef; \
		else \
			echo "no sign-off extraction in $(1) at $$corner: the flow's own stands in"; \
			cp $(2)/6_final.spef $(3)$$corner.spef || exit 1; \
		fi; \
	done
endef

.PHONY: handoff-tile handoff-top handoff-spares handoff-manifest handoff-clean

handoff-tile:
	@for file in 6_final.odb 6_final.gds; do test -f $(HANDOFF_TILE_RESULTS)/$$file \
		|| { echo "HANDOFF FAIL jet_tile: no $(HANDOFF_TILE_RESULTS)/$$file"; exit 1; }; done
	@for corner in SS TT FF; do test -f $(HANDOFF_TILE_VIEWS)/jet_tile_$$corner.lib \
		|| { echo "HANDOFF FAIL jet_tile: no view $(HANDOFF_TILE_VIEWS)/jet_tile_$$corner.lib (make tile-views)"; exit 1; }; done
	rm -rf $(HANDOFF_TILE_OUT) $(HANDOFF_SCRATCH)/tile
	mkdir -p $(HANDOFF_TILE_OUT)/gds $(HANDOFF_TILE_OUT)/lef $(HANDOFF_TILE_OUT)/lib $(HANDOFF_TILE_OUT)/netlist \
		$(HANDOFF_TILE_OUT)/spef $(HANDOFF_TILE_OUT)/sdc $(HANDOFF_SCRATCH)/tile

	# Layout, abstract and timing views as the tile's own targets wrote them
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE_OUT)/gds/jet_tile.gds
	$(if $(HANDOFF_DEF),mkdir -p $(HANDOFF_TILE_OUT)/def && cp $(HANDOFF_TILE_DEF) $(HANDOFF_TILE_OUT)/def/jet_tile.def)
	cp $(HANDOFF_TILE_VIEWS)/jet_tile.lef $(HANDOFF_TILE_OUT)/lef/jet_tile.lef
	for corner in SS TT FF; do \
		cp $(HANDOFF_TILE_VIEWS)/jet_tile_$$corner.lib $(HANDOFF_TILE_OUT)/lib/jet_tile_$$corner.lib; \
	done
	$(call handoff_spef,$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TILE_RESULTS),$(HANDOFF_TILE_OUT)/spef/jet_tile_)

	# Netlists, and the abstract against them
	HANDOFF_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_TILE_OUT)/netlist/jet_tile \
		$(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist \
		> $(HANDOFF_SCRATCH)/tile/netlist.log 2>&1 || { tail -20 $(HANDOFF_SCRATCH)/tile/netlist.log; exit 1; }
	$(HANDOFF_PYTHON) scripts/handoff_lef.py --lef $(HANDOFF_TILE_OUT)/lef/jet_tile.lef --macro jet_tile \
		--netlist $(HANDOFF_TILE_OUT)/netlist/jet_tile.v --supply-layer M7 > $(HANDOFF_SCRATCH)/tile/lef.txt \
		|| { cat $(HANDOFF_SCRATCH)/tile/lef.txt; exit 1; }
	grep -v '^  ' $(HANDOFF_SCRATCH)/tile/lef.txt
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_TILE_OUT)/lef/jet_tile.lef HANDOFF_MACRO=jet_tile \
		HANDOFF_LIBS="$(foreach corner,SS TT FF,$(HANDOFF_TILE_OUT)/lib/jet_tile_$(corner).lib)" \
		$(HANDOFF_VIEWS_CHECK) > $(HANDOFF_SCRATCH)/tile/views.log 2>&1 || { tail -20 $(HANDOFF_SCRATCH)/tile/views.log; exit 1; }
	grep '^VIEWS ' $(HANDOFF_SCRATCH)/tile/views.log

	# Constraints of each mode, evaluated on the routed tile and read back on the netlist alone
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb HANDOFF_SPEF_STEM=$(HANDOFF_TILE_OUT)/spef/jet_tile_ \
		HANDOFF_SDC_IN=$(CURDIR)/constraints/jet_tile.sdc HANDOFF_SDC=$(HANDOFF_TILE_OUT)/sdc/jet_tile_$$mode.sdc \
		HANDOFF_SLACK=$(abspath $(HANDOFF_SCRATCH))/tile/slack_$$mode.txt \
		$(HANDOFF_TILE_ORFS) run JET_MODE=$$mode $(HANDOFF_TILE_CORNERS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
			RUN_LOG_NAME_STEM=sdc_$$mode > $(HANDOFF_SCRATCH)/tile/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_SCRATCH)/tile/sdc_$$mode.log; exit 1; }; \
		HANDOFF_NETLIST=$(HANDOFF_TILE_OUT)/netlist/jet_tile.v HANDOFF_TOP=jet_tile \
		HANDOFF_SPEF_STEM=$(HANDOFF_TILE_OUT)/spef/jet_tile_ HANDOFF_SDC=$(HANDOFF_TILE_OUT)/sdc/jet_tile_$$mode.sdc \
		HANDOFF_SLACK=$(abspath $(HANDOFF_SCRATCH))/tile/slack_$$mode.txt \
		$(HANDOFF_TILE_ORFS) run JET_MODE=$$mode $(HANDOFF_TILE_CORNERS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc_check.tcl \
			RUN_LOG_NAME_STEM=sdc_check_$$mode > $(HANDOFF_SCRATCH)/tile/sdc_check_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_SCRATCH)/tile/sdc_check_$$mode.log; exit 1; }; \
		grep '^SDC ' $(HANDOFF_SCRATCH)/tile/sdc_check_$$mode.log; \
	done

handoff-top:
	@for file in 6_final.odb 6_final.gds; do test -f $(HANDOFF_TOP_RESULTS)/$$file \
		|| { echo "HANDOFF FAIL jet_builder: no $(HANDOFF_TOP_RESULTS)/$$file"; exit 1; }; done
	rm -rf $(HANDOFF_TOP_OUT) $(HANDOFF_SCRATCH)/top
	mkdir -p $(HANDOFF_TOP_OUT)/gds $(HANDOFF_TOP_OUT)/lef $(HANDOFF_TOP_OUT)/lib $(HANDOFF_TOP_OUT)/netlist \
		$(HANDOFF_TOP_OUT)/spef $(HANDOFF_TOP_OUT)/sdc $(HANDOFF_SCRATCH)/top

	# Merged layout, checked for the routed tile inside it, and the extraction
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_OUT)/gds/jet_builder.gds
	$(if $(HANDOFF_DEF),mkdir -p $(HANDOFF_TOP_OUT)/def && cp $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_OUT)/def/jet_builder.def)
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --top $(HANDOFF_TOP_OUT)/gds/jet_builder.gds \
		--tile $(HANDOFF_TILE_RESULTS)/6_final.gds$(foreach regfile,$(HANDOFF_REGFILES), --regfile $(regfile)) > $(HANDOFF_SCRATCH)/top/gds.txt \
		|| { cat $(HANDOFF_SCRATCH)/top/gds.txt; exit 1; }
	cat $(HANDOFF_SCRATCH)/top/gds.txt
	$(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_OUT)/spef/jet_builder_)

	# Timing views, one corner a session, and the abstract
	for pair in WC:SS TC:TT BC:FF; do \
		corner=$${pair#*:}; \
		JET_VIEW=1 HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
		HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/spef/jet_builder_$$corner.spef \
		HANDOFF_SDC_IN=$(CURDIR)/constraints/jet_builder.sdc HANDOFF_VIEWS=$(HANDOFF_TOP_OUT) HANDOFF_CORNER=$$corner \
		HANDOFF_KEEPOUT=$(abspath $(HANDOFF_SCRATCH))/top/keepout.txt \
		$(HANDOFF_TOP_ORFS) run JET_MODE=func CORNERS= CORNER=$${pair%:*} \
			ADDITIONAL_LIBS='$(HANDOFF_TILE_VIEWS)/jet_tile_'$$corner'.lib $$(REGFILE_LIBS)' \
			RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			> $(HANDOFF_SCRATCH)/top/views_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_SCRATCH)/top/views_$$corner.log; exit 1; }; \
	done

	# Netlists, and the abstract against them and the keep-out
	HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_TOP_OUT)/netlist/jet_builder \
		$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist \
		> $(HANDOFF_SCRATCH)/top/netlist.log 2>&1 || { tail -20 $(HANDOFF_SCRATCH)/top/netlist.log; exit 1; }
	$(HANDOFF_PYTHON) scripts/handoff_lef.py --lef $(HANDOFF_TOP_OUT)/lef/jet_builder.lef --macro jet_builder \
		--netlist $(HANDOFF_TOP_OUT)/netlist/jet_builder.v --supply-layer M9 \
		--keepout $(HANDOFF_SCRATCH)/top/keepout.txt > $(HANDOFF_SCRATCH)/top/lef.txt \
		|| { cat $(HANDOFF_SCRATCH)/top/lef.txt; exit 1; }
	grep -v '^  ' $(HANDOFF_SCRATCH)/top/lef.txt
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_TOP_OUT)/lef/jet_builder.lef HANDOFF_MACRO=jet_builder \
		HANDOFF_LIBS="$(foreach corner,SS TT FF,$(HANDOFF_TOP_OUT)/lib/jet_builder_$(corner).lib)" \
		$(HANDOFF_VIEWS_CHECK) > $(HANDOFF_SCRATCH)/top/views.log 2>&1 || { tail -20 $(HANDOFF_SCRATCH)/top/views.log; exit 1; }
	grep '^VIEWS ' $(HANDOFF_SCRATCH)/top/views.log

	# Constraints of each mode, evaluated on the routed top and read back on the netlist alone
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF_STEM=$(HANDOFF_TOP_OUT)/spef/jet_builder_ \
		HANDOFF_SDC_IN=$(CURDIR)/constraints/jet_builder.sdc HANDOFF_SDC=$(HANDOFF_TOP_OUT)/sdc/jet_builder_$$mode.sdc \
		HANDOFF_SLACK=$(abspath $(HANDOFF_SCRATCH))/top/slack_$$mode.txt \
		$(HANDOFF_TOP_ORFS) run JET_MODE=$$mode $(HANDOFF_TOP_CORNERS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
			RUN_LOG_NAME_STEM=sdc_$$mode > $(HANDOFF_SCRATCH)/top/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_SCRATCH)/top/sdc_$$mode.log; exit 1; }; \
		HANDOFF_NETLIST=$(HANDOFF_TOP_OUT)/netlist/jet_builder.v HANDOFF_TOP=jet_builder \
		HANDOFF_SPEF_STEM=$(HANDOFF_TOP_OUT)/spef/jet_builder_ HANDOFF_SDC=$(HANDOFF_TOP_OUT)/sdc/jet_builder_$$mode.sdc \
		HANDOFF_SLACK=$(abspath $(HANDOFF_SCRATCH))/top/slack_$$mode.txt \
		$(HANDOFF_TOP_ORFS) run JET_MODE=$$mode $(HANDOFF_TOP_CORNERS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc_check.tcl \
			RUN_LOG_NAME_STEM=sdc_check_$$mode > $(HANDOFF_SCRATCH)/top/sdc_check_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_SCRATCH)/top/sdc_check_$$mode.log; exit 1; }; \
		grep '^SDC ' $(HANDOFF_SCRATCH)/top/sdc_check_$$mode.log; \
	done

# Manifest: each file with its origin, the run and the commit
# Spare cells of each level, cell by cell, with what the metal-only ECO made of those it used
HANDOFF_SPARE_USED ?= build/metal/assignment.json
HANDOFF_TOP_SPARE_GROUPS ?= 58
handoff-spares:
	mkdir -p $(HANDOFF_TILE_OUT)/spares $(HANDOFF_TOP_OUT)/spares
	$(HANDOFF_PYTHON) scripts/spare_list.py --def $(HANDOFF_TILE_DEF) --expect-groups 8 \
		--out $(HANDOFF_TILE_OUT)/spares/jet_tile_spares.csv
	$(HANDOFF_PYTHON) scripts/spare_list.py --def $(HANDOFF_TOP_DEF) --expect-groups $(HANDOFF_TOP_SPARE_GROUPS) \
		$(foreach used,$(HANDOFF_SPARE_USED),--used $(used) )--out $(HANDOFF_TOP_OUT)/spares/jet_builder_spares.csv

handoff-manifest:
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) \
		--period $(or $(JET_PERIOD),943) \
		--level jet_tile=$(HANDOFF_TILE_BUILD),$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TILE_RUN),base,$(HANDOFF_TILE_DEF) \
		--level jet_builder=$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_VARIANT),$(HANDOFF_TOP_DEF)

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
