# sign-off of both levels from a clean checkout, and the hand-off views
SIGNOFF_CORES ?= 8
HANDOFF := build/handoff

.PHONY: signoff signoff-tile signoff-top power-sources handoff

# Every part runs even when an earlier one fails, and the target fails if any did.
signoff:
	@failed=0; \
	for target in signoff-tile signoff-top own-checks sims; do \
	  $(MAKE) $$target || { echo "$$target failed"; failed=1; }; \
	done; \
	exit $$failed

signoff-tile: tile-gds tile-views
	signoff run signoff/spray_tile.toml -j $(SIGNOFF_CORES)

# The bump feed points follow the top's die, so the committed copy must match the one
# that the floorplan wrote.
signoff-top: top-gds power-sources
	signoff run signoff/spray_top.toml -j $(SIGNOFF_CORES)

power-sources: $(TOP)/2_floorplan.odb
	@if ! cmp -s $(TOP)/power_sources.toml signoff/spray_top.power.toml; then \
	  echo "signoff/spray_top.power.toml differs from $(TOP)/power_sources.toml: copy it over"; \
	  exit 1; \
	fi

# GDS, LEF, Liberty by corner with the clock insertion delays, netlist, SPEF and the
# constraints of each level
handoff: tile-gds tile-views top-gds top-views
	mkdir -p $(HANDOFF)/spray_tile $(HANDOFF)/spray_top
	cp $(TILE)/6_final.gds $(TILE)/6_final.v $(TILE)/6_final.spef $(VIEWS)/spray_tile.lef \
	  $(foreach corner,$(CORNERS),$(VIEWS)/spray_tile_$(corner).lib $(VIEWS)/spray_tile_$(corner).insertion.txt) \
	  constraints/spray_tile.func.sdc constraints/spray_tile.shift.sdc $(HANDOFF)/spray_tile
	cp $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP_VIEWS)/spray_top.lef \
	  $(foreach corner,$(CORNERS),$(TOP_VIEWS)/spray_top_$(corner).lib $(TOP_VIEWS)/spray_top_$(corner).insertion.txt) \
	  constraints/spray_top.func.sdc constraints/spray_top.shift.sdc $(HANDOFF)/spray_top

# pictures of the static IR drop that sign-off's ir check found, one for each level and rail,
# at the nominal 0.7 V of the power corner
IR_MAPS := build/ir_maps
IR_SUPPLY ?= 0.7

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAPS)
	@for level in spray_tile spray_top; do \
	  for net in VDD VSS; do \
	    $(PYTHON_EXE) scripts/ir_map.py build/signoff/$$level/ir/$$net.voltage.csv $(IR_SUPPLY) \
	      $(IR_MAPS)/$${level}_$$net.png $$([ $$level = spray_top ] && echo 4 || echo 2) || exit 1; \
	  done; \
	done
