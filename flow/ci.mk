# continuous integration: function checks at both levels, the tile through placement with its
# floorplan and scan check, and the early constraint checks at both levels
SIGNOFF := signoff run
CI := build/ci
CI_CORES ?= 8

.PHONY: ci ci-function ci-flow ci-early ci-checks

ci: ci-function ci-flow ci-early ci-checks

ci-function:
	$(SIGNOFF) signoff/spray_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/tile-function -j $(CI_CORES)
	$(SIGNOFF) signoff/spray_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/top-function -j $(CI_CORES)

ci-flow: tile-place top-synth

ci-early: ci-flow
	$(SIGNOFF) signoff/spray_tile.toml --early $(TILE)/3_place.odb -j $(CI_CORES)
	$(SIGNOFF) signoff/spray_top.toml --early $(TOP)/1_synth.v -j $(CI_CORES)

ci-checks: ci-flow
	tclsh tests/cases/clock_tree_arcs_test.tcl
	$(MAKE) check-floorplan CHECK_LEVELS=spray_tile
	$(MAKE) check-floorplan-bad CHECK_LEVELS=spray_tile
