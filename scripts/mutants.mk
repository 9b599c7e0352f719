# survivors of the sign-off mutant draw, each as a patch in tests/cases applied
# to a copy of the RTL under $(MUTANT_DIR); rtl/ itself is never touched
MUTANT_DIR = $(BUILD)/mutants
MUTANT_CASE_DIR = tests/cases

# case:run, where the run must fail with every check that the case's .expected lists
MUTANT_BENCH_CASES = source_high_grant:credits rank_not_above:distribution low_full_refresh:registers \
  single_head_unpatched:credits \
  response_sampled_late:registers

# counters that only 2^16 - 1 or 2^32 - 1 events carry or stop, checked by proof
MUTANT_COUNTER_CASES = full_flag_stuck low_full_refresh
MUTANT_COUNTER_RTL = rtl/se_pkg.sv rtl/se_sync.sv rtl/se_reset_sync.sv rtl/se_apb_regs.sv
MUTANT_FORMAL_TIMEOUT = 900

# a credit term that the limits of 0 to 16 hide
MUTANT_SEND_CASE = upstream_top_bit

.PHONY: mutant-cases mutant-bench-cases mutant-counters mutant-counter-cases mutant-send owed-slot grant-bound \
  lone-free-slot lone-free-slot-case

mutant-cases: mutant-bench-cases mutant-counters mutant-counter-cases mutant-send

# $(1): case; the case's own copy of rtl/ with its patch applied
define mutant_copy
rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1) && cp -r rtl $(MUTANT_DIR)/$(1)/rtl && \
  patch -s -p1 -d $(MUTANT_DIR)/$(1) < $(MUTANT_CASE_DIR)/mutant_$(1).patch
endef

# $(1): folder, $(2): RTL folder; the counter properties with the sources it reads
define counter_check_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(addprefix $(2)/,$(notdir $(MUTANT_COUNTER_RTL))) $(1)/rtl/ && \
  cp $(MUTANT_CASE_DIR)/mutant_counters_check.sv $(MUTANT_CASE_DIR)/mutant_counters.sby $(1)/
endef

# $(1): folder, $(2): configuration, $(3): task; prints the task's verdict, NONE if it gave none. It runs in a
# command substitution, so the change of folder stays inside it
define formal_task
cd $(1) && timeout $(MUTANT_FORMAL_TIMEOUT) sby -f $(2) $(3) > $(3).log 2>&1; \
  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(3).log | tail -1); echo "$${verdict:-NONE}"
endef

mutant-bench-cases:
	@mkdir -p $(BENCH_DIR)
	@status=0; \
	for entry in $(MUTANT_BENCH_CASES); do \
	  case=$${entry%%:*}; run=$${entry##*:}; \
	  $(call mutant_copy,$$case) || exit 1; \
	  printf '%s\n' $(patsubst rtl/%,$(MUTANT_DIR)/$$case/rtl/%,$(BENCH_FILES)) > $(MUTANT_DIR)/$$case/files.f; \
	  log=$(MUTANT_DIR)/$$case/$$run.log; \
	  $(call run_bench,$(MUTANT_DIR)/$$case/files.f,$$run,$$log); \
	  failed=$$(sed -n 's/^CHECK \([^ ]*\) FAIL.*/\1/p' $$log | sort | tr '\n' ' '); \
	  missing=""; \
	  for check in $$(cat $(MUTANT_CASE_DIR)/mutant_$$case.expected); do \
	    grep -q "^CHECK $$check FAIL" $$log || missing="$$missing $$check"; \
	  done; \
	  if grep -q '^BENCH PASS' $$log || [ -n "$$missing" ]; then \
	    echo "mutant $$case: run $$run missed$$missing, failed [$$failed] ($$log)"; status=1; \
	  else \
	    echo "mutant $$case: run $$run failed as expected on [$$failed]"; \
	  fi; \
	done; \
	exit $$status

# every counter of the RTL clears, counts by one and stops at 0xFFFF_FFFF, from a core reset by induction, and
# through the top of either half from a count that only long runs reach
mutant-counters:
	@$(call counter_check_copy,$(MUTANT_DIR)/counters,rtl)
	@for task in prove jump; do \
	  verdict=$$($(call formal_task,$(MUTANT_DIR)/counters,mutant_counters.sby,$$task)); \
	  echo "counters $$task: $$verdict"; \
	  [ "$$verdict" = PASS ] || { echo "counters $$task: see $(MUTANT_DIR)/counters/$$task.log"; exit 1; }; \
	done

mutant-counter-cases:
	@for case in $(MUTANT_COUNTER_CASES); do \
	  $(call mutant_copy,$$case) || exit 1; \
	  $(call counter_check_copy,$(MUTANT_DIR)/$$case/counters,$(MUTANT_DIR)/$$case/rtl); \
	  verdict=$$($(call formal_task,$(MUTANT_DIR)/$$case/counters,mutant_counters.sby,jump)); \
	  if [ "$$verdict" != FAIL ]; then \
	    echo "mutant $$case: counters jump gave $$verdict, not FAIL ($(MUTANT_DIR)/$$case/counters/jump.log)"; exit 1; \
	  fi; \
	  echo "mutant $$case: counters jump failed as expected, $$(grep -m1 -o 'failed assertion.*' $(MUTANT_DIR)/$$case/counters/jump.log)"; \
	done

# the mutated credit term against the RTL: the same in every state while the credit limits are at most 16, as
# the register unit keeps them, and different once a limit may reach 17 (the failing case)
mutant-send:
	@$(call mutant_copy,$(MUTANT_SEND_CASE))
	@mkdir -p $(MUTANT_DIR)/$(MUTANT_SEND_CASE)/send
	@cp rtl/se_slot_manager.sv $(MUTANT_DIR)/$(MUTANT_SEND_CASE)/send/gold.sv
	@sed 's/^module se_slot_manager /module se_slot_manager_mutant /' \
	  $(MUTANT_DIR)/$(MUTANT_SEND_CASE)/rtl/se_slot_manager.sv > $(MUTANT_DIR)/$(MUTANT_SEND_CASE)/send/gate.sv
	@grep -q '^module se_slot_manager_mutant ' $(MUTANT_DIR)/$(MUTANT_SEND_CASE)/send/gate.sv \
	  || { echo "mutant $(MUTANT_SEND_CASE): no module to rename"; exit 1; }
	@cp $(MUTANT_CASE_DIR)/mutant_send_check.sv $(MUTANT_CASE_DIR)/mutant_send.sby $(MUTANT_DIR)/$(MUTANT_SEND_CASE)/send/
	@for entry in clamped:PASS open:FAIL; do \
	  task=$${entry%%:*}; want=$${entry##*:}; \
	  verdict=$$($(call formal_task,$(MUTANT_DIR)/$(MUTANT_SEND_CASE)/send,mutant_send.sby,$$task)); \
	  echo "mutant $(MUTANT_SEND_CASE): $$task $$verdict"; \
	  [ "$$verdict" = "$$want" ] || { echo "mutant $(MUTANT_SEND_CASE): $$task should give $$want"; exit 1; }; \
	done

# a cell that starts at its port's bank 0 phase right after a staged cell was cut, while two other ports
# keep asking for slots; also a sign-off bench run
owed-slot:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@$(call run_bench,$(BENCH_DIR)/files.f,owed_slot,$(BENCH_DIR)/owed_slot.log); \
	  grep -E '^(MISS|CHECK .* FAIL|BENCH)' $(BENCH_DIR)/owed_slot.log | head -12; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/owed_slot.log

# the slot allocator serves a port that asks in seven consecutive cycles: proved with two free slots
# assumed, checked from reset for 40 cycles without that assumption, and shown false for six
GRANT_DIR = $(BUILD)/grant_bound

grant-bound:
	@rm -rf $(GRANT_DIR) && mkdir -p $(GRANT_DIR)
	@cp rtl/se_slot_manager.sv $(MUTANT_CASE_DIR)/slot_grant_check.sv $(MUTANT_CASE_DIR)/slot_grant.sby $(GRANT_DIR)/
	@for entry in bound:PASS from_reset:PASS too_tight:FAIL; do \
	  task=$${entry%%:*}; want=$${entry##*:}; \
	  verdict=$$($(call formal_task,$(GRANT_DIR),slot_grant.sby,$$task)); \
	  echo "grant bound: $$task $$verdict"; \
	  [ "$$verdict" = "$$want" ] || { echo "grant bound: $$task should give $$want"; exit 1; }; \
	done

# the slot allocator with one free slot, seen at the pins: a bench of its own (tests/cases/lone_free_slot_tb.sv)
# on the RTL; on a copy with the case's mutant, which must fail on exactly the checks that its .expected lists;
# and with each fault of tests/cases/lone_free_slot_plants.tsv planted in the bench, which must fail at least
# on the checks listed there
LONE_SLOT_DIR = $(BUILD)/lone_free_slot
LONE_SLOT_CASE = lone_slot_zero
LONE_SLOT_FILES = +incdir+tb model/sheki_se_model_pkg.sv tests/cases/lone_free_slot_tb.sv rtl/se_pkg.sv \
  $(filter-out rtl/se_pkg.sv,$(RTL_FILES)) macros/fakeregfile_128x64.sv

lone-free-slot lone-free-slot-case: BENCH_TOP = lone_free_slot_tb
lone-free-slot lone-free-slot-case: BENCH_DIR = $(LONE_SLOT_DIR)

$(LONE_SLOT_DIR)/files.f: FORCE
	@mkdir -p $(LONE_SLOT_DIR)
	@printf '%s\n' $(LONE_SLOT_FILES) > $@

lone-free-slot: $(LONE_SLOT_DIR)/files.f
	@$(call run_bench,$(LONE_SLOT_DIR)/files.f,lone_free_slot,$(LONE_SLOT_DIR)/rtl.log); \
	  grep -E '^(MISS|CHECK|LONE FREE SLOT|lone free slot)' $(LONE_SLOT_DIR)/rtl.log | head -24; \
	  grep -q '^LONE FREE SLOT PASS' $(LONE_SLOT_DIR)/rtl.log

lone-free-slot-case: $(LONE_SLOT_DIR)/files.f
	@$(call mutant_copy,$(LONE_SLOT_CASE))
	@printf '%s\n' $(patsubst rtl/%,$(MUTANT_DIR)/$(LONE_SLOT_CASE)/rtl/%,$(LONE_SLOT_FILES)) \
	  > $(MUTANT_DIR)/$(LONE_SLOT_CASE)/lone_free_slot.f
	@log=$(MUTANT_DIR)/$(LONE_SLOT_CASE)/lone_free_slot.log; \
	  $(call run_bench,$(MUTANT_DIR)/$(LONE_SLOT_CASE)/lone_free_slot.f,lone_free_slot,$$log); \
	  seen=$$(sed -n 's/^CHECK \([^ ]*\) FAIL.*/\1/p' $$log | sort | tr '\n' ' '); \
	  want=$$(sort $(MUTANT_CASE_DIR)/mutant_$(LONE_SLOT_CASE).expected | tr '\n' ' '); \
	  grep -E '^MISS' $$log | head -4; \
	  if grep -q '^LONE FREE SLOT FAIL' $$log && [ "$$seen" = "$$want" ]; then \
	    echo "mutant $(LONE_SLOT_CASE): lone free slot failed as expected on [$$seen]"; \
	  else \
	    echo "mutant $(LONE_SLOT_CASE): lone free slot failed [$$seen], expected [$$want] ($$log)"; exit 1; \
	  fi
	@status=0; runs=0; \
	while read -r plant checks; do \
	  case "$$plant" in ''|'#'*) continue;; esac; \
	  runs=$$((runs + 1)); \
	  log=$(LONE_SLOT_DIR)/plant_$$plant.log; \
	  $(call run_bench,$(LONE_SLOT_DIR)/files.f,lone_free_slot +plant=$$plant,$$log) < /dev/null; \
	  seen=$$(sed -n 's/^CHECK \([^ ]*\) FAIL.*/\1/p' $$log | sort | tr '\n' ' '); \
	  missing=""; \
	  for check in $$checks; do grep -q "^CHECK $$check FAIL" $$log || missing="$$missing $$check"; done; \
	  if grep -q "^planted fault: $$plant" $$log && grep -q '^LONE FREE SLOT FAIL' $$log && [ -z "$$missing" ]; then \
	    echo "plant $$plant: lone free slot failed as expected on [$$seen]"; \
	  else \
	    echo "plant $$plant: lone free slot missed$$missing, failed [$$seen] ($$log)"; status=1; \
	  fi; \
	done < tests/cases/lone_free_slot_plants.tsv; \
	[ $$runs -gt 0 ] || { echo "plant: no case in tests/cases/lone_free_slot_plants.tsv"; status=1; }; \
	exit $$status
