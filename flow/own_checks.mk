# the project's own checks, on the final databases and signoff's output folders
OWN := build/checks/own
OWN_TILE_ODB ?= $(TILE)/6_final.odb
OWN_TOP_ODB ?= $(TOP)/6_final.odb
OWN_SIGNOFF_TILE ?= build/signoff/spray_tile
OWN_SIGNOFF_TOP ?= build/signoff/spray_top
OWN_LOAD_LATENCY_LOG ?= $(OWN_SIGNOFF_TOP)/bench/run.test=load_latency.log
OWN_IR_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
OWN_SDC_FUNC ?= constraints/spray_top.func.sdc
OWN_SDC_SHIFT ?= constraints/spray_top.shift.sdc
OWN_FLAT_CORNERS ?= SS FF
OWN_TILES ?= 8
OWN_TIMEOUT ?= 900
# about 700,000 cells flat, read once for each mode and corner
OWN_FLAT_SESSION_TIMEOUT ?= 3600
OWN_FLAT_TIMEOUT ?= 14400
# sessions side by side, and threads in each; one SS session of R32 read 34.5 GB
OWN_FLAT_JOBS ?= 1
OWN_FLAT_THREADS ?= 2

OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 2
OWN_CHECKS := check-slvt check-skew check-utilization check-channels check-load-latency check-ir-clock check-flat-timing

# $(call own_check,NAME,LIMIT,TIMEOUT) runs the command that follows under check_run.py
own_check = $(PYTHON_EXE) scripts/check_run.py --log $(OWN)/$(1).log --timeout $(3) $(1) '$(2)' --

.PHONY: own-checks own-checks-bad own-checks-cases own-cases $(OWN_CHECKS)

# every check runs, one at a time, and the target fails if any of them fails
own-checks:
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

check-slvt:
	@$(call own_check,slvt,32%,$(OWN_TIMEOUT)) env CHECK=slvt TILE_ODB=$(OWN_TILE_ODB) TOP_ODB=$(OWN_TOP_ODB) \
	  $(OWN_OPENROAD) scripts/check_layout.tcl

check-utilization:
	@$(call own_check,utilization,56%,$(OWN_TIMEOUT)) env CHECK=utilization TILE_ODB=$(OWN_TILE_ODB) \
	  $(OWN_OPENROAD) scripts/check_layout.tcl

check-channels:
	@$(call own_check,channels,12um,$(OWN_TIMEOUT)) env CHECK=channels TOP_ODB=$(OWN_TOP_ODB) \
	  $(OWN_OPENROAD) scripts/check_layout.tcl

check-load-latency:
	@$(call own_check,load-latency,6cycles,$(OWN_TIMEOUT)) $(PYTHON_EXE) scripts/check_load_latency.py \
	  '$(OWN_LOAD_LATENCY_LOG)'

check-ir-clock:
	@$(call own_check,ir-clock,1.6%(1.0+0.6),$(OWN_TIMEOUT)) $(PYTHON_EXE) scripts/check_ir_clock.py \
	  --tile $(OWN_SIGNOFF_TILE) --top $(OWN_SIGNOFF_TOP) --liberty $(OWN_IR_LIBERTY) --tiles $(OWN_TILES)

OWN_FLAT = --tile $(OWN_SIGNOFF_TILE) --top $(OWN_SIGNOFF_TOP) --sdc func=$(OWN_SDC_FUNC) --sdc shift=$(OWN_SDC_SHIFT) \
  --corners $(OWN_FLAT_CORNERS) --tiles $(OWN_TILES) --timeout $(OWN_FLAT_SESSION_TIMEOUT) \
  --jobs $(OWN_FLAT_JOBS) --threads $(OWN_FLAT_THREADS)

check-skew:
	@$(call own_check,skew,100ps,$(OWN_FLAT_TIMEOUT)) $(PYTHON_EXE) scripts/check_flat.py skew $(OWN_FLAT) \
	  --out $(OWN)/skew

check-flat-timing:
	@$(call own_check,flat-timing,0ps,$(OWN_FLAT_TIMEOUT)) $(PYTHON_EXE) scripts/check_flat.py timing $(OWN_FLAT) \
	  --out $(OWN)/flat-timing

# hand-made inputs
# The damaged databases are copies of the placed ones until the flow writes final ones.
OWN_CASES := $(OWN)/cases
OWN_BAD_TILE_SOURCE ?= $(TILE)/3_place.odb
OWN_BAD_TOP_SOURCE ?= $(TOP)/3_place.odb

own-cases:
	@rm -rf $(OWN_CASES)
	@$(PYTHON_EXE) tests/cases/own_cases.py $(OWN_CASES)
	@for case in slvt utilization; do \
	  CASE=$$case ODB=$(OWN_BAD_TILE_SOURCE) OUT=$(OWN_CASES)/$$case/spray_tile.odb \
	    $(OWN_OPENROAD) tests/cases/own_bad_layout.tcl > $(OWN_CASES)/$$case.log 2>&1 \
	    || { cat $(OWN_CASES)/$$case.log; exit 1; }; \
	done
	@CASE=channels ODB=$(OWN_BAD_TOP_SOURCE) OUT=$(OWN_CASES)/channels/spray_top.odb \
	  $(OWN_OPENROAD) tests/cases/own_bad_layout.tcl > $(OWN_CASES)/channels.log 2>&1 \
	  || { cat $(OWN_CASES)/channels.log; exit 1; }

# Each row of the case list gives the expected verdict, a target, its variables and a pattern
# that the target's output must match. A row's variables may name the shell's OWN_CASES,
# OWN_BAD_TILE_SOURCE and OWN_BAD_TOP_SOURCE.
define own_cases
	@export OWN_CASES=$(OWN_CASES) OWN_BAD_TILE_SOURCE=$(OWN_BAD_TILE_SOURCE) OWN_BAD_TOP_SOURCE=$(OWN_BAD_TOP_SOURCE); \
	failed=0; \
	cases=0; \
	while IFS=$$'\t' read -r verdict target variables pattern; do \
	  [[ $$verdict == $(1) ]] || continue; \
	  cases=$$((cases + 1)); \
	  output=$(OWN_CASES)/$$target.$$cases.txt; \
	  if eval $(MAKE) --no-print-directory $$target OWN=$(OWN_CASES)/runs/$$cases $$variables > $$output 2>&1; then \
	    status=PASS; \
	  else \
	    status=FAIL; \
	  fi; \
	  if [[ $$status == $(1) ]] && grep -Eq -- "$$pattern" $$output; then \
	    echo "$(1) as expected: $$target $$variables"; \
	  else \
	    cat $$output; echo "not $(1) as expected: $$target $$variables (pattern $$pattern)"; failed=1; \
	  fi; \
	done < tests/cases/own_cases.txt; \
	if [[ $$cases == 0 ]]; then echo "no $(1) cases"; failed=1; fi; \
	exit $$failed
endef

own-checks-bad: own-cases
	$(call own_cases,FAIL)

own-checks-cases: own-cases
	$(call own_cases,PASS)
