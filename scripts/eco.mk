# the committed RTL is that of release 1.0. Each later release is a copy of
# the project under the build folder with patches of eco/ applied,
# whose own make builds and tests it: release 1.1 was an eco on the 1.0 layout,
# releases 1.2 and 1.3 are new layouts. This copy takes every patch and is
# release 1.3; the copy of release 1.2.1 takes the patches of release 1.1
ECO_NAME = patched
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BUILD = $(abspath $(ECO_DIR))
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD)
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# every file that builds or tests the design; documents and records stay out,
# so that editing them does not make a new copy
ECO_LEFT_OUT = build .git doc runs README.rst
ECO_COPIED = $(shell find . $(foreach name,$(ECO_LEFT_OUT),-path ./$(name) -prune -o) -type f -print | LC_ALL=C sort)

.PHONY: eco-src eco-synth eco-bench eco-rate-switch eco-rate-switch-case eco-rate-switch-release \
  eco-mutant-cases eco-grant-bound eco-lone-free-slot

# the copy is made apart and then synchronized by content, so that a file whose content stays the
# same is never rewritten under a run that reads it. $(1): folder of the copy, $(2): patches
define patched_copy
	@rm -rf $(1)/src.new
	@mkdir -p $(1)/src.new $(1)/src
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(1)/src.new
	@for patch in $(2); do \
	  patch -p1 -s -d $(1)/src.new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch to $(1)/src"; \
	done
	@rsync -a --checksum --delete --exclude=/patched $(1)/src.new/ $(1)/src/
	@rm -rf $(1)/src.new
	@touch $@
endef

$(ECO_DIR)/src.sha: FORCE
	$(call stamp,$(ECO_COPIED),)

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha
	$(call patched_copy,$(ECO_DIR),$(ECO_PATCHES))

# the design as sign-off reads it, with the patched files in place of the committed ones
$(ECO_DIR)/design.json: $(ECO_SRC)/patched
	@sed -E 's#"(rtl|tb|model|macros)/#"$(ECO_DIR)/src/\1/#g' $(ECO_SRC)/design.json > $@

eco-src: $(ECO_SRC)/patched $(ECO_DIR)/design.json

# synthesis of the patched RTL, with the settings of 1.0
eco-synth: eco-src
	@$(ECO_MAKE) synth

# the testbench and the rate switch on the patched RTL
eco-bench: eco-src
	@$(ECO_MAKE) bench

eco-rate-switch: eco-src
	@$(ECO_MAKE) rate-switch

eco-rate-switch-case: eco-src
	@$(ECO_MAKE) rate-switch-case

# the tests of the patched testbench on the committed RTL of release 1.0, which must fail on exactly the
# listed checks
eco-rate-switch-release: eco-src
	@$(ECO_MAKE) rate-switch-release RATE_SWITCH_RELEASE_RTL="$(abspath $(RTL_FILES))"

# the mutant cases and the grant bound on the patched RTL
eco-mutant-cases: eco-src
	@$(ECO_MAKE) mutant-cases

# the lone free slot at the pins, on the patched RTL and on its copy with the case's mutant
eco-lone-free-slot: eco-src
	@$(ECO_MAKE) lone-free-slot lone-free-slot-case

eco-grant-bound: eco-src
	@$(ECO_MAKE) grant-bound

# the scheduler of the patch alone: once staging_active has been low for 16 cycles of hold, no head is staged
# or discarded while hold stays set. Proved with queues of 16, checked from reset with queues of 4 so that
# they fill within the depth, shown false for a window of 5 cycles, and reached with ports waiting behind a
# reservation
STAGING_STILL_DIR = $(ECO_DIR)/staging_still
STAGING_STILL_RTL = se_pkg.sv se_output_scheduler.sv se_staging_lane.sv se_occupancy_rank.sv se_pointer_queue.sv

.PHONY: eco-staging-still

# each task of a formal check in its folder, with the verdict it must give
# $(1): folder, $(2): .sby file, $(3): task:verdict list, $(4): name in the output
define eco_formal_tasks
for entry in $(3); do \
  task=$${entry%%:*}; want=$${entry##*:}; start=$$(date +%s); \
  verdict=$$($(call formal_task,$(1),$(2),$$task)); \
  echo "$(4): $$task $$verdict in $$(( $$(date +%s) - start )) s"; \
  [ "$$verdict" = "$$want" ] || { echo "$(4): $$task should give $$want ($(1)/$$task.log)"; exit 1; }; \
done
endef

eco-staging-still: eco-src
	@rm -rf $(STAGING_STILL_DIR) && mkdir -p $(STAGING_STILL_DIR)
	@cp $(addprefix $(ECO_SRC)/rtl/,$(STAGING_STILL_RTL)) $(MUTANT_CASE_DIR)/staging_still_check.sv \
	  $(MUTANT_CASE_DIR)/staging_still.sby $(STAGING_STILL_DIR)/
	@$(call eco_formal_tasks,$(STAGING_STILL_DIR),staging_still.sby,still:PASS from_reset:PASS too_short:FAIL reached:PASS,staging still)

# the timing of drained against its hold, link and staging terms, for the scheduler and the rate control
# together: proved with queues of 16, and checked from reset with queues of 4, as the mutant cases run it
DRAINED_TIMING_DIR = $(ECO_DIR)/drained_timing

# mutant cases of the staging and quiet terms of the eco, each a patch on its own copy of the patched RTL.
# case:test, where the test is a direct run of the rate switch, a testbench run or a formal check; the case's
# .expected lists the checks of the run, or the tasks of the formal check, that must fail
ECO_MUTANT_DIR = $(ECO_DIR)/mutant_drained
ECO_MUTANT_DIRECT_CASES = discard_unseen:lone_reset_distribution enqueue_unseen:discard_behind \
  quiet_links_only:discard_behind
ECO_MUTANT_BENCH_CASES = id_unchanged:registers
ECO_MUTANT_FORMAL_CASES = held_back_unseen:staging_still token_unseen:drained_timing quiet_before_hold:drained_timing
ECO_MUTANT_THREADS = 4

.PHONY: eco-drained-timing eco-mutant-drained

eco-drained-timing: eco-src
	@rm -rf $(DRAINED_TIMING_DIR) && mkdir -p $(DRAINED_TIMING_DIR)
	@cp $(ECO_SRC)/rtl/*.sv $(MUTANT_CASE_DIR)/drained_timing_check.sv $(MUTANT_CASE_DIR)/drained_timing.sby \
	  $(DRAINED_TIMING_DIR)/
	@$(call eco_formal_tasks,$(DRAINED_TIMING_DIR),drained_timing.sby,exact:PASS from_reset:PASS,drained timing)

# $(1): case, $(2): what of the patched tree the case needs
define eco_mutant_copy
rm -rf $(ECO_MUTANT_DIR)/$(1) && mkdir -p $(ECO_MUTANT_DIR)/$(1)/src && cp -r $(ECO_SRC)/$(2) $(ECO_MUTANT_DIR)/$(1)/src/ && \
  { patch -s -p1 -d $(ECO_MUTANT_DIR)/$(1)/src < $(MUTANT_CASE_DIR)/mutant_drained_$(1).patch \
    || { echo "mutant $(1): $(MUTANT_CASE_DIR)/mutant_drained_$(1).patch does not apply"; exit 1; }; }
endef

# $(1): case, $(2): run, $(3): log; a run that reached its verdict and failed every check that the case lists
define eco_mutant_expect
failed=$$(sed -En 's/^(RATE )?CHECK ([A-Za-z0-9_]+) FAIL .*/\2/p' $(3) 2>/dev/null | sort | tr '\n' ' '); \
missing=""; \
for check in $$(cat $(MUTANT_CASE_DIR)/mutant_drained_$(1).expected 2>/dev/null); do \
  grep -Eq "^(RATE )?CHECK $$check FAIL" $(3) || missing="$$missing $$check"; \
done; \
if [ ! -s $(MUTANT_CASE_DIR)/mutant_drained_$(1).expected ] || ! grep -Eq '^BENCH (PASS|FAIL)' $(3) \
    || [ -n "$$missing" ]; then \
  echo "mutant $(1): run $(2) missed$$missing, failed [$$(echo $$failed)] ($(3))"; exit 1; \
fi; \
echo "mutant $(1): run $(2) failed as expected on [$$(echo $$failed)]"
endef

# the copy's own make runs the simulations, and ends with an error when a run fails, as it must here
eco-mutant-drained: eco-src eco-drained-timing
	@for entry in $(ECO_MUTANT_DIRECT_CASES); do \
	  name=$${entry%%:*}; run=$${entry##*:}; folder=$(ECO_MUTANT_DIR)/$$name; \
	  $(call eco_mutant_copy,$$name,.); \
	  $(MAKE) --no-print-directory -C $$folder/src BUILD=$(abspath $(ECO_MUTANT_DIR))/$$name rate-switch-direct \
	    RATE_SWITCH_DIRECT=$$run RATE_SWITCH_THREADS=1 > $$folder/make.log 2>&1; \
	  $(call eco_mutant_expect,$$name,$$run,$$folder/rate_switch/direct_$$run.log); \
	done
	@for entry in $(ECO_MUTANT_BENCH_CASES); do \
	  name=$${entry%%:*}; run=$${entry##*:}; folder=$(ECO_MUTANT_DIR)/$$name; \
	  $(call eco_mutant_copy,$$name,.); \
	  $(MAKE) --no-print-directory -C $$folder/src BUILD=$(abspath $(ECO_MUTANT_DIR))/$$name bench BENCH_RUNS=$$run \
	    NUM_CORES=$(ECO_MUTANT_THREADS) > $$folder/make.log 2>&1; \
	  $(call eco_mutant_expect,$$name,$$run,$$folder/bench_runs/$$run.log); \
	done
	@for entry in $(ECO_MUTANT_FORMAL_CASES); do \
	  name=$${entry%%:*}; check=$${entry##*:}; folder=$(ECO_MUTANT_DIR)/$$name; \
	  $(call eco_mutant_copy,$$name,rtl); \
	  test -s $(MUTANT_CASE_DIR)/mutant_drained_$$name.expected || { echo "mutant $$name: no task listed"; exit 1; }; \
	  mkdir -p $$folder/$$check && \
	    cp $$folder/src/rtl/*.sv $(MUTANT_CASE_DIR)/$${check}_check.sv $(MUTANT_CASE_DIR)/$$check.sby $$folder/$$check/ || exit 1; \
	  for task in $$(cat $(MUTANT_CASE_DIR)/mutant_drained_$$name.expected); do \
	    start=$$(date +%s); \
	    verdict=$$($(call formal_task,$$folder/$$check,$$check.sby,$$task)); \
	    if [ "$$verdict" != FAIL ]; then \
	      echo "mutant $$name: $$check $$task gave $$verdict, not FAIL ($$folder/$$check/$$task.log)"; exit 1; \
	    fi; \
	    echo "mutant $$name: $$check $$task failed as expected in $$(( $$(date +%s) - start )) s," \
	      "$$(grep -m1 -o 'failed assertion.*' $$folder/$$check/$$task.log)"; \
	  done; \
	done
