SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON_EXE ?= python3
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads 4

TILE := build/spray_tile
TOP := build/spray_top
VIEWS := $(TILE)/views
TOP_VIEWS := $(TOP)/views
CORNERS := SS TT FF

PACKAGES := rtl/spray_pkg.sv rtl/spray_seed_pkg.sv
WRAPPERS := rtl/clock_gate.sv rtl/reset_sync.sv
TILE_RTL := $(PACKAGES) $(WRAPPERS) $(sort $(wildcard rtl/tile_*.sv)) rtl/spray_tile.sv
TOP_RTL := $(PACKAGES) $(WRAPPERS) $(sort $(wildcard rtl/tile_*.sv)) rtl/spray_tile.sv \
  $(sort $(wildcard rtl/top_*.sv)) rtl/spray_top.sv

LIBRARY := flow/lib/config.tcl flow/lib/open.tcl flow/lib/reports.tcl
SYNTH_FLOW := flow/lib/config.tcl flow/lib/synth.tcl flow/lib/clock_gate_map.v
FLOORPLAN_FLOW := $(LIBRARY) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pdn.tcl flow/lib/pins.tcl \
  flow/lib/check_mode.tcl
PLACE_FLOW := $(LIBRARY) flow/lib/place.tcl flow/lib/place_repair.tcl flow/lib/pdn.tcl flow/lib/scan.tcl flow/lib/layout_image.py
VIEWS_FLOW := $(LIBRARY) flow/lib/views.tcl flow/lib/clock_tree_arcs.tcl
CTS_FLOW := $(LIBRARY) flow/lib/cts.tcl flow/lib/useful_skew.tcl flow/lib/hold.tcl flow/lib/pdn.tcl
GRT_FLOW := $(LIBRARY) flow/lib/grt.tcl flow/lib/hold.tcl flow/lib/pdn.tcl
ROUTE_FLOW := $(LIBRARY) flow/lib/route.tcl
ECO_FLOW := $(LIBRARY) flow/lib/names.tcl flow/lib/clock_balance.tcl flow/lib/extract.tcl flow/lib/extracted.tcl flow/lib/eco.tcl flow/lib/eco_report.tcl flow/lib/hold.tcl flow/lib/pdn.tcl
FINISH_FLOW := $(LIBRARY) flow/lib/names.tcl flow/lib/finish.tcl flow/lib/pdn.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage runs again when the content of its inputs changes, not their dates, so that a
# fresh checkout over an old build directory reruns nothing. Each stage's inputs are
# hashed into a stamp file that is rewritten only when the hash differs.
TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(TOOLS)'; sha256sum $(sort $(filter-out FORCE,$^)) $(sort $|); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: all synth floorplan place views FORCE
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-gds top-views
.PHONY: clean-tile clean-top

all: place
synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place
views: tile-views

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb
tile-eco: $(TILE)/5_2_eco.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-views: $(VIEWS)/spray_tile.lef $(foreach corner,$(CORNERS),$(VIEWS)/spray_tile_$(corner).lib)
top-views: $(TOP_VIEWS)/spray_top.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/spray_top_$(corner).lib)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_2_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

FORCE:

# spray_tile

$(TILE)/1_synth.stamp: $(TILE_RTL) $(SYNTH_FLOW) flow/spray_tile/setup.tcl FORCE
	$(stamp)

$(TILE)/1_synth.v: $(TILE)/1_synth.stamp
	LEVEL=spray_tile BUILD_DIR=$(TILE) $(YOSYS) -l $(TILE)/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null

$(TILE)/2_floorplan.stamp: $(FLOORPLAN_FLOW) flow/spray_tile/setup.tcl flow/spray_tile/floorplan.tcl \
  constraints/spray_tile.func.sdc constraints/spray_tile.shift.sdc FORCE | $(TILE)/1_synth.v
	$(stamp)

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	LEVEL=spray_tile BUILD_DIR=$(TILE) $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log
	LEVEL=spray_tile BUILD_DIR=$(TILE) MODE=shift $(OPENROAD) flow/lib/check_mode.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.shift.log

# The repair over every endpoint after placement: $(1) level, $(2) build folder. Its run time
# varies from run to run (R28), so it is stopped after 30 minutes. If it is stopped or fails,
# the placement keeps the first repair (the session writes only at its end), and its log's
# tail and reports/3_place.repair_stopped.txt say so.
PLACE_REPAIR_SECONDS ?= 1800
define place_repair
	rm -f $(2)/reports/3_place.repair_stopped.txt; \
	rc=0; LEVEL=$(1) BUILD_DIR=$(2) timeout $(PLACE_REPAIR_SECONDS) $(OPENROAD) flow/lib/place_repair.tcl \
	  > $(2)/logs/3_place.repair.log 2>&1 || rc=$$?; \
	if [ $$rc != 0 ]; then \
	  tail -n 20 $(2)/logs/3_place.repair.log; \
	  echo "place_repair: stopped with exit status $$rc (124: after $(PLACE_REPAIR_SECONDS) s); the placement keeps the first repair" \
	    | tee -a $(2)/logs/3_place.repair.log > $(2)/reports/3_place.repair_stopped.txt; \
	fi
endef

$(TILE)/3_place.stamp: $(PLACE_FLOW) flow/spray_tile/setup.tcl \
  constraints/spray_tile.func.sdc FORCE | $(TILE)/2_floorplan.odb
	$(stamp)

$(TILE)/3_place.odb: $(TILE)/3_place.stamp
	LEVEL=spray_tile BUILD_DIR=$(TILE) $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(TILE)/logs/3_place.log
	$(call place_repair,spray_tile,$(TILE))
	$(PYTHON_EXE) flow/lib/layout_image.py $(TILE)/3_place.def $(TILE)/3_place.png

# The views come from the routed tile. A run may write them from the clock-tree stage with
# TILE_VIEW_SOURCE=4_cts, so that the top can start early. The source stage's stamp is hashed
# with the rest, so the views are written again when the source changes.
TILE_VIEW_SOURCE ?= 6_final

$(VIEWS)/spray_tile.stamp: $(VIEWS_FLOW) flow/spray_tile/setup.tcl constraints/spray_tile.func.sdc \
  $(TILE)/$(TILE_VIEW_SOURCE).stamp FORCE | $(TILE)/$(TILE_VIEW_SOURCE).odb
	$(stamp)

$(VIEWS)/spray_tile.lef: $(VIEWS)/spray_tile.stamp
	LEVEL=spray_tile BUILD_DIR=$(TILE) VIEW_SOURCE=$(TILE_VIEW_SOURCE) CORNER=SS VIEW=lef \
	  $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(VIEWS)/logs/lef.log

# one session for each corner, so that no view takes another corner's delays
$(VIEWS)/spray_tile_%.lib: $(VIEWS)/spray_tile.stamp
	LEVEL=spray_tile BUILD_DIR=$(TILE) VIEW_SOURCE=$(TILE_VIEW_SOURCE) CORNER=$* VIEW=lib \
	  $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(VIEWS)/logs/lib_$*.log

# spray_top

$(TOP)/1_synth.stamp: $(TOP_RTL) $(SYNTH_FLOW) flow/spray_top/setup.tcl FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	LEVEL=spray_top BUILD_DIR=$(TOP) $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null

$(TOP)/2_floorplan.stamp: $(FLOORPLAN_FLOW) flow/lib/port_buffers.tcl flow/spray_top/setup.tcl flow/spray_top/floorplan.tcl flow/spray_top/grid.tcl \
  constraints/spray_top.func.sdc constraints/spray_top.shift.sdc FORCE \
  | $(TOP)/1_synth.v $(VIEWS)/spray_tile.lef $(VIEWS)/spray_tile_SS.lib
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	LEVEL=spray_top BUILD_DIR=$(TOP) $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log
	LEVEL=spray_top BUILD_DIR=$(TOP) MODE=shift $(OPENROAD) flow/lib/check_mode.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.shift.log

$(TOP)/3_place.stamp: $(PLACE_FLOW) flow/spray_top/setup.tcl \
  constraints/spray_top.func.sdc FORCE | $(TOP)/2_floorplan.odb
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	LEVEL=spray_top BUILD_DIR=$(TOP) $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log
	$(call place_repair,spray_top,$(TOP))
	$(PYTHON_EXE) flow/lib/layout_image.py $(TOP)/3_place.def $(TOP)/3_place.png $(VIEWS)/spray_tile.lef

# clock tree, routing, fill and GDS, alike at both levels: $(1) level, $(2) build folder,
# $(3) GDS of the level's macros
define back_end
$(2)/4_cts.stamp: $(CTS_FLOW) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).func.sdc FORCE | $(2)/3_place.odb
	$$(stamp)

$(2)/4_cts.odb: $(2)/4_cts.stamp
	LEVEL=$(1) BUILD_DIR=$(2) $(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(2)/logs/4_cts.log

$(2)/5_1_grt.stamp: $(GRT_FLOW) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE | $(2)/4_cts.odb
	$$(stamp)

$(2)/5_1_grt.odb: $(2)/5_1_grt.stamp
	LEVEL=$(1) BUILD_DIR=$(2) $(OPENROAD) flow/lib/grt.tcl 2>&1 | tee $(2)/logs/5_1_grt.log

$(2)/5_route.stamp: $(ROUTE_FLOW) flow/$(1)/setup.tcl FORCE | $(2)/5_1_grt.odb
	$$(stamp)

$(2)/5_route.odb: $(2)/5_route.stamp
	LEVEL=$(1) BUILD_DIR=$(2) $(OPENROAD) flow/lib/route.tcl 2>&1 | tee $(2)/logs/5_route.log

# repairs on the extracted wires of the routed database, and the changed nets routed again
# If the repair or its routing fails, the stage keeps the routed database as it was, and its
# log's tail and reports/5_2_eco.stopped.txt say so.
$(2)/5_2_eco.stamp: $(ECO_FLOW) flow/$(1)/setup.tcl flow/$(1)/eco.tcl constraints/$(1).func.sdc FORCE | $(2)/5_route.odb
	$$(stamp)

$(2)/5_2_eco.odb: $(2)/5_2_eco.stamp
	LEVEL=$(1) BUILD_DIR=$(2) STAGE=5_route $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee $(2)/logs/5_2_eco.extract.log
	rm -f $(2)/reports/5_2_eco.stopped.txt; \
	rc=0; LEVEL=$(1) BUILD_DIR=$(2) ECO_LOG=$(2)/logs/5_2_eco.log $(OPENROAD) flow/lib/eco.tcl > $(2)/logs/5_2_eco.log 2>&1 || rc=$$$$?; \
	if [ $$$$rc != 0 ]; then \
	  tail -n 20 $(2)/logs/5_2_eco.log; \
	  echo "eco: stopped with exit status $$$$rc; the stage keeps the routed database unrepaired" \
	    | tee -a $(2)/logs/5_2_eco.log > $(2)/reports/5_2_eco.stopped.txt; \
	  cp $(2)/5_route.odb $$@; \
	fi
	LEVEL=$(1) BUILD_DIR=$(2) STAGE=5_2_eco $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee $(2)/logs/5_2_eco.extract_after.log
	LEVEL=$(1) BUILD_DIR=$(2) $(OPENROAD) flow/lib/eco_report.tcl 2>&1 | tee $(2)/logs/5_2_eco.report.log

$(2)/6_final.stamp: $(FINISH_FLOW) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE | $(2)/5_2_eco.odb
	$$(stamp)

$(2)/6_final.odb: $(2)/6_final.stamp
	LEVEL=$(1) BUILD_DIR=$(2) $(OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(2)/logs/6_final.log

# The technology file names its LEFs relative to the DEF's folder, so it is written there.
$(2)/6_final.gds: $(2)/6_final.odb $(3)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(4) \
	  --reference-dir $(2)
	klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def -rd in_files="$(CELL_GDS) $(3)" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/logs/6_gds.log
endef

$(eval $(call back_end,spray_tile,$(TILE),,))
$(eval $(call back_end,spray_top,$(TOP),$(TILE)/6_final.gds,$(VIEWS)/spray_tile.lef))

# the top's views for the chip top, from the routed top, one session for each corner

$(TOP_VIEWS)/spray_top.stamp: $(VIEWS_FLOW) flow/spray_top/setup.tcl constraints/spray_top.func.sdc \
  $(TOP)/6_final.stamp $(VIEWS)/spray_tile.stamp FORCE | $(TOP)/6_final.odb
	$(stamp)

$(TOP_VIEWS)/spray_top.lef: $(TOP_VIEWS)/spray_top.stamp
	LEVEL=spray_top BUILD_DIR=$(TOP) VIEW_SOURCE=6_final CORNER=SS VIEW=lef \
	  $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(TOP_VIEWS)/logs/lef.log

$(TOP_VIEWS)/spray_top_%.lib: $(TOP_VIEWS)/spray_top.stamp
	LEVEL=spray_top BUILD_DIR=$(TOP) VIEW_SOURCE=6_final CORNER=$* VIEW=lib \
	  $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(TOP_VIEWS)/logs/lib_$*.log

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
include flow/own_checks.mk
include flow/sims.mk
