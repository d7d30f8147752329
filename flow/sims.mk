SIMS := build/sims
SCAN_SHIFT_TILE_NETLIST ?= $(TILE)/6_final.v
SCAN_SHIFT_TOP_NETLIST ?= $(TOP)/6_final.v

.PHONY: sims sims-bad scan-shift-tile scan-shift-top four-state

sims: scan-shift-tile scan-shift-top four-state

# scan shift on the placed netlists, from scan_in to scan_out of every chain
scan-shift-tile:
	@mkdir -p $(SIMS)
	python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_TILE_NETLIST) --chains 8 \
	  --out $(SIMS)/scan_shift/spray_tile 2>&1 | tee $(SIMS)/scan_shift.spray_tile.txt

scan-shift-top:
	@mkdir -p $(SIMS)
	python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_TOP_NETLIST) \
	  --tile-netlist $(SCAN_SHIFT_TILE_NETLIST) --chains 68 \
	  --out $(SIMS)/scan_shift/spray_top 2>&1 | tee $(SIMS)/scan_shift.spray_top.txt

# reset of the RTL in four-state simulation
four-state:
	@mkdir -p $(SIMS)
	python3 scripts/four_state.py --out $(SIMS)/four_state $(TOP_RTL) 2>&1 | tee $(SIMS)/four_state.txt

# Each bad case must fail with its text on exactly one chain, and the level's own run must
# have passed, so that the damage is what the check saw. The own runs are not repeated here.
SIM_BAD_LEVELS ?= spray_tile spray_top

sims-bad:
	@mkdir -p $(SIMS)/bad
	@cases=0; \
	while IFS=$$'\t' read -r level damage chain text; do \
	  if [[ " $(SIM_BAD_LEVELS) " != *" $$level "* ]]; then \
	    echo "$$level.$$damage.$$chain: not run, $$level is not in SIM_BAD_LEVELS"; continue; \
	  fi; \
	  cases=$$((cases + 1)); \
	  original=$(SIMS)/scan_shift.$$level.txt; \
	  if ! grep -q '^SCAN SHIFT PASS: ' $$original 2>/dev/null; then \
	    echo "$$level: no passing scan shift run in $$original"; exit 1; \
	  fi; \
	  case $$level in \
	    spray_tile) netlist=$(SCAN_SHIFT_TILE_NETLIST); width=8; tile=() ;; \
	    spray_top) netlist=$(SCAN_SHIFT_TOP_NETLIST); width=68; tile=(--tile-netlist $(SCAN_SHIFT_TILE_NETLIST)) ;; \
	    *) echo "unknown level $$level"; exit 1 ;; \
	  esac; \
	  name=$$level.$$damage.$$chain; \
	  python3 scripts/scan_shift_damage.py --netlist $$netlist --damage $$damage --chain $$chain \
	    --out $(SIMS)/bad/$$name.v; \
	  if python3 scripts/scan_shift.py --netlist $(SIMS)/bad/$$name.v "$${tile[@]}" --chains $$width \
	      --out $(SIMS)/bad/$$name > $(SIMS)/bad/$$name.txt 2>&1; then \
	    cat $(SIMS)/bad/$$name.txt; echo "$$name: the check passed a bad netlist"; exit 1; \
	  fi; \
	  grep '^FAIL  chain ' $(SIMS)/bad/$$name.txt || true; \
	  failed=$$(grep -c '^FAIL  chain ' $(SIMS)/bad/$$name.txt || true); \
	  if [ "$$failed" != 1 ] || ! grep -qF -- "$$text" $(SIMS)/bad/$$name.txt; then \
	    echo "$$name: expected one failing chain with \"$$text\", got $$failed"; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	done < tests/cases/sim_scan_shift_bad.txt; \
	if [ $$cases -eq 0 ]; then echo "no scan shift cases"; exit 1; fi
	@if ! grep -q '^FOUR STATE PASS: ' $(SIMS)/four_state.txt 2>/dev/null; then \
	  echo "no passing four-state run in $(SIMS)/four_state.txt"; exit 1; \
	fi
	@cases=0; \
	while IFS=$$'\t' read -r file old new text; do \
	  cases=$$((cases + 1)); \
	  name=four_state.$$cases; \
	  if python3 scripts/four_state.py --out $(SIMS)/bad/$$name --damage "$$file" "$$old" "$$new" \
	      $(TOP_RTL) > $(SIMS)/bad/$$name.txt 2>&1; then \
	    cat $(SIMS)/bad/$$name.txt; echo "$$name: the check passed a damaged design"; exit 1; \
	  fi; \
	  grep -m 3 '^FAIL  ' $(SIMS)/bad/$$name.txt || true; \
	  if ! grep -qF -- "$$text" $(SIMS)/bad/$$name.txt; then \
	    echo "$$name: no failure with \"$$text\""; exit 1; \
	  fi; \
	  echo "$$name ($$file): fails as expected"; \
	done < tests/cases/sim_four_state_bad.txt; \
	if [ $$cases -eq 0 ]; then echo "no four-state cases"; exit 1; fi
