# Tolentino-JET: RTL checks, both levels' flows and sign-off

.DEFAULT_GOAL := ci

# Speed grades. The 1.06 GHz grade builds in build/. GRADE=1g2 builds the 1.2 GHz grade in
# build/1g2 at a core period of 833 ps, with the event number's patched copy at the top.
GRADE ?=
GRADE_BUILD := build$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifeq ($(GRADE),1g2)
export JET_PERIOD := 833
else ifneq ($(GRADE),)
$(error GRADE is empty or 1g2, not $(GRADE))
endif

# Release 1.3's base is the 1.2 GHz grade with spare cells. SPARE=1 builds it in
# build/1g2/spare with its own flow settings and sign-off configurations.
SPARE ?=
ifneq ($(SPARE),)
ifneq ($(GRADE),1g2)
$(error SPARE=1 takes GRADE=1g2)
endif
GRADE_BUILD := build/1g2/spare
GRADE_SUFFIX := _spare
endif

# Release 2.0 is the 18-slot derivative at 943 ps. SLOTS=18 builds both levels in build/s18 from
# the derivative's sources, assembled in build/s18/src, with its own flow settings, outline, pins
# and sign-off configurations.
SLOTS ?=
S18 := $(filter 18,$(SLOTS))
ifneq ($(SLOTS),$(S18))
$(error SLOTS is empty or 18, not $(SLOTS))
endif
S18_BUILD := build/s18
S18_SRC := $(S18_BUILD)/src
# Synthesis of each level follows the files of its RTL, shared or the derivative's own, and not
# the copy, which is made afresh whenever any source or bench changes
S18_TILE_RTL := $(wildcard rtl/jet_pkg.sv rtl/common/*.sv rtl/tile/*.sv rtl/s18/jet_pkg.sv rtl/s18/common/*.sv \
	rtl/s18/tile/*.sv)
S18_TOP_RTL := $(S18_TILE_RTL) $(wildcard rtl/top/*.sv rtl/s18/top/*.sv)
ifneq ($(S18),)
ifneq ($(GRADE)$(SPARE),)
$(error SLOTS=18 takes neither GRADE nor SPARE)
endif
GRADE_BUILD := $(S18_BUILD)
GRADE_SUFFIX := _s18
# The top's ring inputs may change 15 ps before the mean ring_clk arrival (constraints/
# jet_builder.sdc, Register ring), for the flat view's earlier mean
export JET_RING_HOLD := 15
endif

include tools/sim.mk
include tools/flow.mk
include tools/top.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
include tools/flags.mk
include tools/metal.mk
include tools/s18.mk
include tools/s18_drc.mk
include tools/s18_mutants.mk

CI_BUILD := build/ci

.PHONY: ci ci-steps ci-function ci-function-tile ci-function-top ci-layouts ci-release1 ci-top ci-grade \
	ci-spare ci-s18

# Continuous integration: the model, the function checks of every release's sources, then the
# layouts of release 1.x and of the 18-slot derivative side by side. Each layout step takes a
# tile through global placement with its floorplan and scan check, proof and early sign-off,
# or places a top on its tile's views with its floorplan check and early sign-off.
CI_STEPS := model ci-function tile-ci ci-top ci-grade ci-spare ci-s18
ci: model ci-function ci-layouts

ci-steps:
	@echo $(CI_STEPS)

# Release 1.x's steps run in turn, because the grade's and the spare base's tiles take their
# pins from the routed 1.06 GHz tile in build/tile. The derivative shares nothing with them.
# Each chain runs its own steps with -j 1, since the flow's stages must not run in parallel.
ci-layouts:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-release1 ci-s18

ci-release1:
	$(MAKE) --no-print-directory -j 1 tile-ci
	$(MAKE) --no-print-directory -j 1 ci-top
	$(MAKE) --no-print-directory -j 1 ci-grade
	$(MAKE) --no-print-directory -j 1 ci-spare

# The tile's, release 1.0's top, the event number's patched top (releases 1.1 and 1.2), the
# truncation flags' (release 1.3) and both levels of the 18-slot derivative (release 2.0), side
# by side
ci-function:
	$(MAKE) --no-print-directory -j 6 ci-function-tile ci-function-top eco-function flags-function \
		s18-function-tile s18-function-top

ci-function-tile:
	signoff run signoff/jet_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/tile_function

ci-function-top:
	signoff run signoff/jet_builder.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/top_function

ci-grade:
	$(MAKE) --no-print-directory GRADE=1g2 tile-ci

ci-spare:
	$(MAKE) --no-print-directory GRADE=1g2 SPARE=1 tile-ci

# The 18-slot derivative's tile through global placement with its checks, proof and early
# sign-off, then its top placed on that tile's views with its floorplan check and early sign-off
ci-s18:
	$(MAKE) --no-print-directory -j 1 SLOTS=18 tile-ci
	$(MAKE) --no-print-directory -j 1 SLOTS=18 tile-views TILE_VIEW_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory -j 1 SLOTS=18 top-place
	$(MAKE) --no-print-directory -j 1 SLOTS=18 top-check TOP_STAGE=3_place
	$(MAKE) --no-print-directory -j 1 SLOTS=18 top-early TOP_STAGE=3_place

# Each step is its own make call, so that the top's synthesis finds the views just written.
ci-top:
	$(MAKE) --no-print-directory tile-views TILE_VIEW_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check TOP_STAGE=3_place
	$(MAKE) --no-print-directory top-early TOP_STAGE=3_place

.PHONY: signoff signoff-1.0 signoff-1.2 signoff-1.3 signoff-2.0

# Release 1.1 from a clean checkout: each level to GDS and the top's timing ECO as in release
# 1.0, the event number ECO on that top, the tile's and the ECO top's sign-off, and the
# project's checks on both. A failing sign-off or check still lets the rest run, and fails
# the target at the end. SIGNOFF_ARGS goes to both sign-off runs (--release, --record).
SIGNOFF_ARGS ?=
TILE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
TOP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

define release_layouts
	$(MAKE) --no-print-directory tile-grt
	$(MAKE) --no-print-directory tile-route
	$(MAKE) --no-print-directory tile-views
endef

define release_top
	$(MAKE) --no-print-directory top-place && \
	$(MAKE) --no-print-directory top-cts && \
	$(MAKE) --no-print-directory top-grt && \
	$(MAKE) --no-print-directory top-route && \
	$(MAKE) --no-print-directory top-final && \
	$(MAKE) --no-print-directory top-gds && \
	$(MAKE) --no-print-directory top-eco
endef

signoff:
	$(release_layouts)
	status=0; \
	$(MAKE) --no-print-directory tile-signoff || status=1; \
	$(release_top) && \
	$(MAKE) --no-print-directory eco-layout || exit 1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory -k floorplan-tile scan-tile xcheck-tile || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Release 1.0 as it was signed off: the same layouts, the top's sign-off on its timing ECO and
# the project's checks on it
signoff-1.0:
	$(release_layouts)
	status=0; \
	$(MAKE) --no-print-directory tile-signoff || status=1; \
	$(release_top) || exit 1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# Release 1.2, the 1.2 GHz grade, from a clean checkout: both levels built again at 833 ps in
# build/1g2 (after the 1.06 GHz layouts whose pins they keep), the top's timing ECO stage, each
# level's sign-off and the project's checks on both. SIGNOFF_ARGS goes to both sign-off runs.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1g2

signoff-1.2:
	$(GRADE_MAKE) tile-grt
	$(GRADE_MAKE) tile-route
	$(GRADE_MAKE) tile-views
	status=0; \
	$(GRADE_MAKE) tile-signoff || status=1; \
	for stage in top-place top-cts top-grt top-route top-final top-gds top-eco; do \
		$(GRADE_MAKE) $$stage || exit 1; \
	done; \
	$(GRADE_MAKE) top-signoff || status=1; \
	$(GRADE_MAKE) -k floorplan-tile scan-tile xcheck-tile floorplan-top scan-top xcheck-top flat-timing || status=1; \
	exit $$status

# Release 1.3 from a clean checkout: the spare base of both levels in build/1g2/spare (after the
# 1.06 GHz layouts whose pins it keeps), each level's sign-off and the project's checks, then the
# truncation flags as a metal-only change on the base's top, its sign-off and the project's
# checks on it. SIGNOFF_ARGS goes to all three sign-off runs.
SPARE_MAKE = $(MAKE) --no-print-directory GRADE=1g2 SPARE=1
METAL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

signoff-1.3:
	$(SPARE_MAKE) tile-grt
	$(SPARE_MAKE) tile-route
	$(SPARE_MAKE) tile-views
	status=0; \
	$(SPARE_MAKE) tile-signoff || status=1; \
	for stage in top-place top-cts top-grt top-route top-final top-gds top-eco; do \
		$(SPARE_MAKE) $$stage || exit 1; \
	done; \
	$(SPARE_MAKE) top-signoff || status=1; \
	$(SPARE_MAKE) -k floorplan-tile scan-tile xcheck-tile floorplan-top scan-top xcheck-top flat-timing || status=1; \
	$(MAKE) --no-print-directory metal-layout || exit 1; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	$(MAKE) --no-print-directory -k metal-checks || status=1; \
	exit $$status

# Release 2.0, the 18-slot derivative, from a clean checkout: its sources assembled in
# build/s18/src, both levels built again at 943 ps in build/s18 on their own outline and pins,
# each level's sign-off and the project's checks on both (the first pass has no timing ECO stage).
# SIGNOFF_ARGS goes to both sign-off runs.
S18_MAKE = $(MAKE) --no-print-directory SLOTS=18

signoff-2.0:
	$(S18_MAKE) s18-src
	$(S18_MAKE) tile-grt
	$(S18_MAKE) tile-route
	$(S18_MAKE) tile-views
	status=0; \
	$(S18_MAKE) tile-signoff || status=1; \
	for stage in top-place top-cts top-grt top-route top-final top-gds; do \
		$(S18_MAKE) $$stage || exit 1; \
	done; \
	$(S18_MAKE) top-signoff || status=1; \
	$(S18_MAKE) -k floorplan-tile scan-tile xcheck-tile floorplan-top scan-top xcheck-top flat-timing || status=1; \
	exit $$status

.PHONY: grade-gap

# Setup of release 1.1's routed levels at the grade's period, on their whole sign-off runs'
# layouts and extraction, by path class (GAP_* name the grade's own runs instead)
GAP_TILE_SIGNOFF ?= build/signoff/jet_tile
GAP_TOP_SIGNOFF ?= build/eco/signoff
GAP_TILE_VIEWS ?= build/tile/views
GAP_BUILD ?= build/gap
GAP_TILE_SLACK_MAX ?= 0
REGFILE_LIB_FILES := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
grade-gap:
	mkdir -p $(GAP_BUILD)
	GAP_ODB=$(GAP_TILE_SIGNOFF)/layout/final.odb GAP_SPEF=$(GAP_TILE_SIGNOFF)/parasitics/SS.spef GAP_MACRO_LIBS= \
		GAP_SLACK_MAX=$(GAP_TILE_SLACK_MAX) \
		GAP_SDC=constraints/jet_tile.sdc JET_PERIOD=833 GAP_REPORT=$(GAP_BUILD)/jet_tile_833.txt \
		openroad -exit -no_splash -threads 4 scripts/grade_gap.tcl > $(GAP_BUILD)/jet_tile_833.log 2>&1 \
		|| (tail -5 $(GAP_BUILD)/jet_tile_833.log; exit 1)
	GAP_ODB=$(GAP_TOP_SIGNOFF)/layout/final.odb GAP_SPEF=$(GAP_TOP_SIGNOFF)/parasitics/SS.spef GAP_SLACK_MAX=60 \
		GAP_MACRO_LIBS='$(GAP_TILE_VIEWS)/jet_tile_SS.lib $(REGFILE_LIB_FILES)' \
		GAP_SDC=constraints/jet_builder.sdc JET_PERIOD=833 GAP_REPORT=$(GAP_BUILD)/jet_builder_833.txt \
		openroad -exit -no_splash -threads 4 scripts/grade_gap.tcl > $(GAP_BUILD)/jet_builder_833.log 2>&1 \
		|| (tail -5 $(GAP_BUILD)/jet_builder_833.log; exit 1)
	head -14 $(GAP_BUILD)/jet_tile_833.txt $(GAP_BUILD)/jet_builder_833.txt

.PHONY: handoff

# Hand-off views of both levels from their final databases, into build/handoff (GRADE and SPARE
# name the release's folder), with the spare lists where the release has spares
handoff:
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top
	$(if $(HANDOFF_SPARES),$(MAKE) --no-print-directory handoff-spares)
	$(MAKE) --no-print-directory handoff-manifest
