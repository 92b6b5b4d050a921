# Tolentino-JET: RTL checks, both levels' flows and sign-off

.DEFAULT_GOAL := ci

include tools/sim.mk
include tools/flow.mk
include tools/top.mk
include tools/checks.mk

CI_BUILD := build/ci

.PHONY: ci ci-function-tile ci-function-top

# Continuous integration: the model, each level's function checks, the tile through
# global placement with its proof and early sign-off, and the top's early sign-off
ci: model ci-function-tile ci-function-top tile-ci top-early-synth

ci-function-tile:
	signoff run signoff/jet_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/tile_function

ci-function-top:
	signoff run signoff/jet_builder.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/top_function
