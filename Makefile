# Tolentino-JET: RTL checks, both levels' flows and sign-off

.DEFAULT_GOAL := ci

include tools/sim.mk
include tools/flow.mk
include tools/top.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk

CI_BUILD := build/ci

.PHONY: ci ci-function-tile ci-function-top ci-top

# Continuous integration: the model, each level's function checks and those of release 1.1's
# patched top, the tile through global placement with its proof and early sign-off, and the
# top placed on that tile's views with its floorplan check and early sign-off
ci: model ci-function-tile ci-function-top eco-function tile-ci ci-top

ci-function-tile:
	signoff run signoff/jet_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/tile_function

ci-function-top:
	signoff run signoff/jet_builder.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/top_function

# Each step is its own make call, so that the top's synthesis finds the views just written.
ci-top:
	$(MAKE) --no-print-directory tile-views TILE_VIEW_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check TOP_STAGE=3_place
	$(MAKE) --no-print-directory top-early TOP_STAGE=3_place

.PHONY: signoff signoff-1.0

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

.PHONY: handoff

# Hand-off views of both levels from their final databases, into build/handoff
handoff:
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-manifest
