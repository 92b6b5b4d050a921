# Proofs of the 18-slot derivative's surviving mutants (top 11 and 98, tile 4)
#     make SLOTS=18 s18-mutant-proofs
# Each mutant is compared with the frozen design by eqcheck first, and by the SymbiYosys miter
# of the tile where eqcheck gives no answer. The top's two mutants sit in one tile, which the
# top reads at its ports alone, so the tile's proof carries over to the top. Both flows also run
# on the frozen design, which must pass, and on caught mutants, where they must fail. Caught
# top mutant 14 is left out: eqcheck found no difference in the whole top within 900 s.
# The sign-off folders of the draws are copied once and kept, because the next sign-off run
# replaces build/s18/top/signoff.

S18_MUTANT_WORK := build/s18/mutant_proofs
S18_MUTANT_REAL = $(shell realpath -m $(S18_MUTANT_WORK))
S18_MUTANT_EQ_BUDGET ?= 900
S18_MUTANT_SBY_BUDGET ?= 1200
S18_MUTANT_INV := tools/s18_mutant_inv

S18_MUTANT_JOBS := eq-tile-frozen eq-top-frozen eq-top-top11 eq-top-top98 eq-tile-tile4 eq-tile-tile104 \
	sby-frozen sby-tile4 sby-top11_tile sby-top98_tile sby-tile104 sby-top11_tile-none

.PHONY: s18-mutant-proofs s18-mutant-copy $(addprefix s18-mutant-,$(S18_MUTANT_JOBS))

s18-mutant-proofs: s18-mutant-copy
	@test "$(SLOTS)" = 18 || { echo "s18-mutant-proofs needs SLOTS=18"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 3 -k SLOTS=18 \
		$(addprefix s18-mutant-,$(S18_MUTANT_JOBS)); status=$$?; \
	cat $(S18_MUTANT_WORK)/eq/*/verdict.txt $(S18_MUTANT_WORK)/sby/*/verdict.txt \
		> $(S18_MUTANT_WORK)/summary.txt; \
	cat $(S18_MUTANT_WORK)/summary.txt; exit $$status

# copies of the draws, without reassembling the frozen sources
s18-mutant-copy:
	test -f $(S18_SRC)/assembled
	mkdir -p $(S18_MUTANT_WORK)
	test -d $(S18_MUTANT_WORK)/top_mutants || cp -a $(S18_BUILD)/top/signoff/mutants $(S18_MUTANT_WORK)/top_mutants
	test -d $(S18_MUTANT_WORK)/tile_mutants || cp -a build/signoff/jet_tile_s18/mutants $(S18_MUTANT_WORK)/tile_mutants

# eqcheck jobs. A survivor's job may end without an answer (exit 2), which leaves the decision
# to the miter, but a difference or a refused job fails.
S18_EQ = bash tools/s18_mutant_eqcheck.sh
s18-mutant-eq-tile-frozen:
	$(S18_EQ) tile frozen $(S18_MUTANT_REAL) $(S18_MUTANT_EQ_BUDGET)
s18-mutant-eq-top-frozen:
	$(S18_EQ) top frozen $(S18_MUTANT_REAL) $(S18_MUTANT_EQ_BUDGET)
s18-mutant-eq-top-top11:
	$(S18_EQ) top top11 $(S18_MUTANT_REAL) $(S18_MUTANT_EQ_BUDGET); \
	status=$$?; test $$status -eq 0 -o $$status -eq 2
s18-mutant-eq-top-top98:
	$(S18_EQ) top top98 $(S18_MUTANT_REAL) $(S18_MUTANT_EQ_BUDGET); \
	status=$$?; test $$status -eq 0 -o $$status -eq 2
s18-mutant-eq-tile-tile4:
	$(S18_EQ) tile tile4 $(S18_MUTANT_REAL) $(S18_MUTANT_EQ_BUDGET); \
	status=$$?; test $$status -eq 0 -o $$status -eq 2
s18-mutant-eq-tile-tile104:
	$(S18_EQ) tile tile104 $(S18_MUTANT_REAL) $(S18_MUTANT_EQ_BUDGET); \
	test $$? -eq 1 || { echo "eqcheck did not report caught tile mutant 104 as different"; exit 1; }

# SymbiYosys jobs, k-induction over 4 steps (two clk cycles). Caught mutant 104 runs under pdr,
# because its outputs part later than the induction's base case looks.
S18_SBY = bash tools/s18_mutant_sby.sh
s18-mutant-sby-frozen:
	$(S18_SBY) frozen $(S18_MUTANT_REAL) prove 4 "smtbmc yices" $(S18_MUTANT_SBY_BUDGET) $(S18_MUTANT_INV)/none.inv
s18-mutant-sby-tile4:
	$(S18_SBY) tile4 $(S18_MUTANT_REAL) prove 4 "smtbmc yices" $(S18_MUTANT_SBY_BUDGET) $(S18_MUTANT_INV)/tile4.inv
s18-mutant-sby-top11_tile:
	$(S18_SBY) top11_tile $(S18_MUTANT_REAL) prove 4 "smtbmc yices" $(S18_MUTANT_SBY_BUDGET) $(S18_MUTANT_INV)/top11_tile.inv
s18-mutant-sby-top98_tile:
	$(S18_SBY) top98_tile $(S18_MUTANT_REAL) prove 4 "smtbmc yices" $(S18_MUTANT_SBY_BUDGET) $(S18_MUTANT_INV)/top98_tile.inv
s18-mutant-sby-tile104:
	$(S18_SBY) tile104 $(S18_MUTANT_REAL) prove 4 "abc pdr" $(S18_MUTANT_SBY_BUDGET) $(S18_MUTANT_INV)/none.inv; \
	test $$? -eq 2 || { echo "the miter did not report caught tile mutant 104 as different"; exit 1; }
s18-mutant-sby-top11_tile-none:
	$(S18_SBY) top11_tile $(S18_MUTANT_REAL) prove 4 "smtbmc yices" $(S18_MUTANT_SBY_BUDGET) $(S18_MUTANT_INV)/none.inv; \
	test $$? -eq 2 || { echo "the miter did not see slot 12 of top mutant 11 load early"; exit 1; }
