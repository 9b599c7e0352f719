CI_JOBS ?= 3
CI_CHECKS ?= lock,design,bench,mutants,coverage
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_CASE = tests/cases/floorplan_bad

.PHONY: ci check-floorplan check-floorplan-detailed check-floorplan-case check-clock-tree check-clock-tree-case \
  signoff-ci signoff-early signoff-run signoff

ci:
	bash scripts/ci_steps.sh

# the flow's own SDC settings stay out of sign-off, which sets the mode itself
SIGNOFF = env -u SE_MODE -u SE_SCAN_ENABLE_FREE signoff

signoff-ci: views
	$(SIGNOFF) run signoff/sheki_se.toml -j $(CI_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci

# the whole sign-off on the final layout; build/signoff/sheki_se holds the report.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, to be committed after a change
# that moves the figures
SIGNOFF_FLAGS ?=

signoff-run: views
	$(SIGNOFF) run signoff/sheki_se.toml $(SIGNOFF_FLAGS)

# everything from a clean checkout to GDS, then the command and the project's own checks
signoff:
	bash scripts/signoff_steps.sh

signoff-early: views
	$(SIGNOFF) run signoff/sheki_se.toml -j $(CI_JOBS) --early $(BUILD)/global_place/$(DESIGN_NAME).def --out $(BUILD)/signoff_early

# floorplan and settings on the floorplan (utilization) and on the stitched global placement (scan chains)
check-floorplan:
	env CHECK_DEF=$(BUILD)/floorplan/$(DESIGN_NAME).def CHECK_STAGE=floorplan $(FLOORPLAN_CHECK)
	env CHECK_DEF=$(BUILD)/global_place/$(DESIGN_NAME).def CHECK_STAGE=global $(FLOORPLAN_CHECK)

# after detailed placement, also no cell within a macro's keep-out, and the SLVT share
CHECK_DETAILED_DEF ?= $(BUILD)/place/$(DESIGN_NAME).def

check-floorplan-detailed:
	env CHECK_DEF=$(CHECK_DETAILED_DEF) CHECK_STAGE=detailed $(FLOORPLAN_CHECK)

# clock tree targets in both rate modes at the slow and the fast corner, over
# every register and register file clock pin; CLOCK_TREE_SPEF replaces the
# placement estimate once the layout is extracted
CLOCK_TREE_DEF ?= $(BUILD)/cts/$(DESIGN_NAME).def
CLOCK_TREE_SPEF ?=
CLOCK_TREE_DIR ?= $(BUILD)/clock_tree
CLOCK_TREE_RUNS = full_slow full_fast reduced_slow reduced_fast

check-clock-tree: views
	@mkdir -p $(CLOCK_TREE_DIR)
	@status=0; \
	  for run in $(CLOCK_TREE_RUNS); do \
	    env -u SE_SCAN_ENABLE_FREE SE_MODE=$${run%_*} CHECK_CORNER=$${run#*_} CHECK_DEF=$(CLOCK_TREE_DEF) \
	      CHECK_SPEF=$(CLOCK_TREE_SPEF) SDC_FILE=$(SDC_FILE) \
	      openroad -no_init -no_splash -threads $(CI_JOBS) -exit scripts/check_clock_tree.tcl \
	      > $(CLOCK_TREE_DIR)/$$run.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|FIGURE|clock tree check)|ERROR|^Error" $(CLOCK_TREE_DIR)/$$run.log || status=1; \
	  done; \
	  exit $$status

# the same check on the placed layout, which has no tree yet, must fail
check-clock-tree-case:
	@$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_DEF=$(BUILD)/place/$(DESIGN_NAME).def \
	  CLOCK_TREE_DIR=$(BUILD)/clock_tree_case CLOCK_TREE_RUNS=full_slow > /dev/null 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "clock tree case: the check passed a layout without a tree"; exit 1; fi
	@grep -q "^FAIL full_slow/skew" $(BUILD)/clock_tree_case/full_slow.log \
	  || { echo "clock tree case: no skew failure in $(BUILD)/clock_tree_case/full_slow.log"; exit 1; }
	@echo "clock tree case: failed as expected ($$(grep -c ^FAIL $(BUILD)/clock_tree_case/full_slow.log) failures)"

# the check must fail on a bad layout and bad settings, with every expected rule
check-floorplan-case:
	@mkdir -p $(BUILD)/floorplan_case
	@env $$(cat $(FLOORPLAN_CASE).env) CHECK_DEF=$(FLOORPLAN_CASE).def CHECK_STAGE=detailed \
	  $(FLOORPLAN_CHECK) > $(BUILD)/floorplan_case/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "floorplan case: the check ended with $$status, not 1"; exit 1; fi
	@missing=0; \
	  for rule in $$(cat $(FLOORPLAN_CASE).expected); do \
	    grep -q "^FAIL $$rule:" $(BUILD)/floorplan_case/check.log || { echo "floorplan case: $$rule did not fail"; missing=1; }; \
	  done; \
	  if [ $$missing -ne 0 ]; then exit 1; fi; \
	  echo "floorplan case: failed as expected on $$(wc -l < $(FLOORPLAN_CASE).expected) rules"

# static drop of the 1.3 layout with a coarser feed than the pins allow, a bump
# on each rail every IR_COARSE_PITCH um; an estimate for the chip, outside
# sign-off's verdict
IR_COARSE_PITCH ?= 50
IR_COARSE_DIR = $(BUILD)/ir_coarse

.PHONY: ir-coarse
ir-coarse: views eco-src r13-final
	@mkdir -p $(IR_COARSE_DIR)
	python3 scripts/coarse_feed.py signoff/sheki_se_r13.toml $(IR_COARSE_PITCH) $(IR_COARSE_DIR)/sheki_se_coarse_feed.toml
	$(SIGNOFF) run $(IR_COARSE_DIR)/sheki_se_coarse_feed.toml --only ir --out $(IR_COARSE_DIR)/signoff
