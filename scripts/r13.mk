include tools/eco.mk

# release 1.3 is the patched copy through the flow of release 1.2, with the
# port clock gates beside their registers, into a folder of its own. The copy
# of release 1.2.1 (the patches of release 1.1 alone) builds the 1.2 layout
# beside it, whose outline and pins the chip holds
R13_NAME = r13
R13_DIR = $(BUILD)/$(R13_NAME)
R13_BUILD = $(abspath $(R13_DIR))
R13_FINAL_DIR = $(R13_DIR)/final
R13_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(R13_BUILD) CLOCK_GATE_PLAN=registers

R121_DIR = $(BUILD)/r121
R121_SRC = $(R121_DIR)/src
R121_BUILD = $(abspath $(R121_DIR))
R121_PATCHES = eco/drained-bench.patch eco/drained-rtl.patch
R12_DIR = $(BUILD)/r12
R12_BUILD = $(abspath $(R12_DIR))
R12_FINAL_DIR = $(R12_DIR)/final
R12_MAKE = $(MAKE) --no-print-directory -C $(R121_SRC) BUILD=$(R12_BUILD) CLOCK_GATE_PLAN=registers

.PHONY: r121-src r12-reference r12-handoff r13-place r13-global-route r13-final r13-equiv r13-lef r13-lef-case \
  r13-bank-timing r13-floorplan r13-floorplan-case r13-clock-tree r13-clock-tree-case r13-scan-shift \
  r13-scan-shift-swap-case r13-four-state r13-four-state-case r13-rate-switch-netlist r13-wires-picture r13-ci-place \
  r13-ci-equiv r13-ci-floorplan signoff-run-r13 signoff-ci-r13 signoff-early-r13 r13-bench-release

# release 1.2.1
$(R121_DIR)/src.sha: FORCE
	$(call stamp,$(ECO_COPIED),$(R121_PATCHES))

$(R121_SRC)/patched: $(R121_DIR)/src.sha
	$(call patched_copy,$(R121_DIR),$(R121_PATCHES))

r121-src: $(R121_SRC)/patched

r12-reference: r121-src
	@$(R12_MAKE) final

$(R12_FINAL_DIR)/$(DESIGN_NAME).odb $(R12_FINAL_DIR)/$(DESIGN_NAME).gds: r12-reference ;

r12-handoff: r12-reference
	@$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT_DIR=$(R12_FINAL_DIR) HANDOFF_DIR=$(R12_DIR)/handoff

# release 1.3
r13-place: eco-src
	@$(R13_MAKE) place

r13-global-route: eco-src
	@$(R13_MAKE) global_route

# to GDS, with the timing of each mode and corner and the pictures
r13-final: eco-src
	@$(R13_MAKE) final

# the final netlist against the synthesized netlist and the patched rtl
R13_EQUIV_DIR = $(R13_DIR)/equiv

r13-equiv: r13-final
	$(call run_netlist_equivalence,$(R13_DIR)/synth/$(DESIGN_NAME).v,$(R13_FINAL_DIR)/$(DESIGN_NAME).odb,$(R13_EQUIV_DIR),$(R13_DIR)/synth/stages,$(ECO_RTL_FILES),$(ECO_SRC)/rtl)

# the 1.3 layout's files for the hand-off views, which make handoff takes by default
$(R13_FINAL_DIR)/$(DESIGN_NAME).odb $(R13_FINAL_DIR)/$(DESIGN_NAME).gds: r13-final ;

# the chip's abstract must not change: the 1.3 LEF against that of 1.2, pin
# for pin, and a copy with one pin moved must fail
R13_LEF_CASE = $(R13_DIR)/lef_case/$(DESIGN_NAME).lef

r13-lef: handoff r12-handoff
	@python3 scripts/check_views.py lef-pins $(R12_DIR)/handoff/$(DESIGN_NAME).lef $(HANDOFF_LEF)

r13-lef-case: handoff r12-handoff
	@mkdir -p $(dir $(R13_LEF_CASE))
	@python3 scripts/bad_view.py $(VIEW_PIN_CASE).rule $(HANDOFF_LEF) $(R13_LEF_CASE)
	@if python3 scripts/check_views.py lef-pins $(R12_DIR)/handoff/$(DESIGN_NAME).lef $(R13_LEF_CASE) \
	  > $(dir $(R13_LEF_CASE))/check.log 2>&1; then echo "lef case: a moved pin passed"; exit 1; fi
	@echo "lef case: failed as expected, $$(grep -c '^FAIL' $(dir $(R13_LEF_CASE))/check.log) difference(s)"

# the project's own checks on the 1.3 layout and netlist, with their cases
r13-floorplan: r13-final
	@$(R13_MAKE) check-floorplan check-floorplan-detailed CHECK_DETAILED_DEF=$(R13_BUILD)/final/$(DESIGN_NAME).def

r13-floorplan-case: eco-src
	@$(R13_MAKE) check-floorplan-case

r13-clock-tree: r13-final
	@$(R13_MAKE) check-clock-tree CLOCK_TREE_DEF=$(R13_BUILD)/final/$(DESIGN_NAME).def \
	  CLOCK_TREE_SPEF=$(R13_BUILD)/final/$(DESIGN_NAME).spef CLOCK_TREE_DIR=$(R13_BUILD)/clock_tree

r13-clock-tree-case: eco-src
	@$(R13_MAKE) check-clock-tree-case

r13-scan-shift: r13-final
	@$(R13_MAKE) scan-shift scan-shift-case

r13-scan-shift-swap-case: r13-final
	@$(R13_MAKE) scan-shift-swap-case

r13-four-state: r13-final
	@$(R13_MAKE) four-state

r13-four-state-case: r13-final
	@$(R13_MAKE) four-state-case

r13-rate-switch-netlist: r13-final
	@$(R13_MAKE) rate-switch-netlist

# the picture of the 1.3 layout's wires on m6 and m7
r13-wires-picture: r13-final
	@$(R13_MAKE) final_wires_picture

# the worst register file paths of the 1.3 layout in each mode and corner
r13-bank-timing: r13-final
	@$(R13_MAKE) bank-timing

# continuous integration places the newest release's design
r13-ci-place: eco-src
	@$(R13_MAKE) ci-place

r13-ci-equiv: eco-src
	@$(R13_MAKE) ci-equiv

r13-ci-floorplan: eco-src
	@$(R13_MAKE) check-floorplan

# the sign-off command on the 1.3 layout, against the 1.2 layout as its frozen
# start; build/signoff/sheki_se_r13 holds the report
signoff-run-r13: views eco-src r12-reference
	$(SIGNOFF) run signoff/sheki_se_r13.toml $(SIGNOFF_FLAGS)

signoff-ci-r13: views eco-src
	$(SIGNOFF) run signoff/sheki_se_r13.toml -j $(CI_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci_r13

signoff-early-r13: views
	$(SIGNOFF) run signoff/sheki_se_r13.toml -j $(CI_JOBS) --early $(R13_DIR)/global_place/$(DESIGN_NAME).def \
	  --out $(BUILD)/signoff_early_r13

# the tests that release 1.3 adds must fail on the RTL of release 1.2.1, each
# on the checks that its case lists
R13_NEW_TESTS = marker_with_beat marker_at_hold_clear downstream_limit_zero
R13_RELEASE_CASES = tests/cases/bench_1_2_1
R13_RELEASE_THREADS = 4

r13-bench-release: r121-src
	@$(MAKE) --no-print-directory -C $(R121_SRC) BUILD=$(R121_BUILD) bench BENCH_RUNS="$(R13_NEW_TESTS)" \
	  NUM_CORES=$(R13_RELEASE_THREADS) > $(R121_DIR)/bench.log 2>&1 || true
	@failed=0; \
	for test in $(R13_NEW_TESTS); do \
	  log=$(R121_DIR)/bench_runs/$$test.log; expected=$(R13_RELEASE_CASES)_$$test.expected; \
	  seen=$$(sed -En 's/^CHECK ([A-Za-z0-9_]+) FAIL.*/\1/p' $$log 2>/dev/null | sort -u | tr '\n' ' '); \
	  want=$$(sort -u $$expected 2>/dev/null | tr '\n' ' '); \
	  if [ -z "$$want" ] || ! grep -q '^BENCH FAIL' $$log 2>/dev/null || [ "$$seen" != "$$want" ]; then \
	    echo "bench 1.2.1 $$test: failed [$$seen], expected [$$want] ($$log)"; failed=1; \
	  else \
	    echo "bench 1.2.1 $$test: failed as expected on [$$seen]"; \
	  fi; \
	done; \
	exit $$failed

# clock-tree power of the 1.3 layout against that of the 1.1 layout by the same
# method, whose figures the case file keeps since the 1.1 layout is no longer
# built; 1.3 must draw at least these shares less in the two workloads, as 1.2 does
R13_POWER_CUTS = sustained:20 idle_ports:15
R13_POWER_BASE = tests/cases/clock_power_release_1_1.tsv
R13_POWER_NEW = $(BUILD)/clock_power/r13_final/summary.tsv

# $(1): summary of the 1.1 layout, $(2): summary of the new layout
define power_compare
awk -F '\t' -v cuts="$(R13_POWER_CUTS)" 'BEGIN { n = split(cuts, list, " "); \
    for (i = 1; i <= n; i++) { split(list[i], pair, ":"); want[pair[1]] = pair[2] } } \
  FNR == 1 { file++ } $$2 == "total" && FNR > 1 { if (file == 1) base[$$1] = $$7; else now[$$1] = $$7 } \
  END { bad = 0; \
    for (load in want) { \
      if (!(load in base) || !(load in now) || base[load] <= 0) { print "FAIL clock power " load ": no figure"; bad = 1; continue } \
      cut = 100 * (base[load] - now[load]) / base[load]; \
      printf "FIGURE clock_power_cut_%s_pct %.1f (%.3f mW against %.3f)\n", load, cut, now[load], base[load]; \
      if (cut < want[load]) { printf "FAIL clock power %s: %.1f%% less, at least %d%% needed\n", load, cut, want[load]; bad = 1 } \
      else printf "PASS clock power %s: %.1f%% less, at least %d%%\n", load, cut, want[load] } \
    exit bad }' $(1) $(2)
endef

.PHONY: r13-clock-power r13-clock-power-case

r13-clock-power: r13-final
	@$(MAKE) --no-print-directory clock-power CLOCK_POWER_DB=$(R13_FINAL_DIR)/$(DESIGN_NAME).odb \
	  CLOCK_POWER_SPEF=$(R13_FINAL_DIR)/$(DESIGN_NAME).spef
	@$(call power_compare,$(R13_POWER_BASE),$(R13_POWER_NEW))

# the 1.1 figures against themselves save nothing and must fail
r13-clock-power-case:
	@mkdir -p $(BUILD)/clock_power
	@if $(call power_compare,$(R13_POWER_BASE),$(R13_POWER_BASE)) > $(BUILD)/clock_power/case_compare.log; then \
	  echo "clock power case: the 1.1 figures passed against themselves"; exit 1; fi
	@grep -q "^FAIL clock power sustained: 0.0% less" $(BUILD)/clock_power/case_compare.log \
	  || { echo "clock power case: no failure for the sustained workload in $(BUILD)/clock_power/case_compare.log"; exit 1; }
	@echo "clock power case: failed as expected ($$(grep -c ^FAIL $(BUILD)/clock_power/case_compare.log) workloads)"

# the worst paths to the port gates' enables of a final layout, the 1.3 layout
# by default
GATE_TIMING_DB ?= $(R13_FINAL_DIR)/$(DESIGN_NAME).odb
GATE_TIMING_DIR ?= $(dir $(GATE_TIMING_DB))gates

.PHONY: gate-timing
gate-timing: views
	$(call path_reports,flow/gate_timing.tcl,$(GATE_TIMING_DB),$(GATE_TIMING_DIR),gate enable)

# power-up starts of the rate switch. Each load run starts every flop and latch
# of a final netlist at a seeded random value and prints the drained register's
# power-up value, and on each netlist some run must start with it at 1
R13_START_SEEDS = 1 2 3 4 5
R13_START_DIR = $(R13_BUILD)/rate_switch_starts
R13_START_NETLISTS = r13:$(R13_BUILD)/final/$(DESIGN_NAME).v r12:$(R12_BUILD)/final/$(DESIGN_NAME).v
R13_START_LOAD = RATE_SWITCH_STARTS=random RATE_SWITCH_DIRECT=

.PHONY: r13-rate-switch-starts r13-rate-switch-start-cases

r13-rate-switch-starts: r13-final r12-reference
	@failed=0; \
	for entry in $(R13_START_NETLISTS); do \
	  name=$${entry%%:*}; netlist=$${entry#*:}; ones=0; \
	  for seed in $(R13_START_SEEDS); do \
	    dir=$(R13_START_DIR)/$${name}_start$$seed; \
	    mkdir -p $$dir; \
	    $(R13_MAKE) rate-switch-netlist $(R13_START_LOAD) RATE_SWITCH_NETLIST=$$netlist \
	      RATE_SWITCH_START_SEED=$$seed RATE_SWITCH_DIR=$$dir > $$dir/make.log 2>&1 || failed=1; \
	    sed -n "s/^rate switch /$$name start $$seed: /p" $$dir/make.log; \
	    for log in $$dir/netlist_*_random_*.log; do \
	      value=$$(sed -n 's/^POWER-UP drained \(.\)$$/\1/p' $$log); \
	      echo "$$name start $$seed $$(basename $$log .log): drained at power-up $${value:-missing}"; \
	      [ -n "$$value" ] || failed=1; \
	      [ "$$value" = 1 ] && ones=$$((ones + 1)); \
	    done; \
	  done; \
	  echo "$$name: $$ones runs start with drained at 1"; \
	  [ $$ones -gt 0 ] || { echo "$$name: no run starts with drained at 1"; failed=1; }; \
	done; \
	exit $$failed

# the load runs of start seed 2 on the 1.3 netlist, where drained powers up at
# 1 (at seed 1 it powers up at 0), must fail the drained-silence check and
# nothing else: with the check as it stood at release 1.2, which opened a
# period at the release, and with a stray credit in the first period after
# the judging start
R13_START_CASE_SEED = 2
R13_START_CASE_DIR = $(R13_BUILD)/rate_switch_start_cases
R13_START_CASE_BENCH = $(R13_START_CASE_DIR)/at_release/sheki_se_tb.sv
R13_START_CASE_FILES = model/sheki_se_model_pkg.sv tb/sheki_se_tb.sv tb/rate_switch_top.sv \
  $(R13_BUILD)/final/$(DESIGN_NAME).v macros/fakeregfile_128x64.sv

# $(1): folder of the runs, $(2): expected checks, $(3): name
define start_case_expect
for log in $(1)/netlist_*_random_*.log; do \
  failed=$$(sed -En 's/^(RATE )?CHECK ([A-Za-z0-9_]+) FAIL .*/\2/p' $$log | sort | tr '\n' ' '); \
  misses=$$(sed -n 's/^CHECK no_credit_while_drained FAIL (\(.*\))$$/\1/p' $$log); \
  if ! grep -q "^BENCH FAIL" $$log || ! grep -q "^RATE SWITCH PASS" $$log || [ "$$failed" != "$(2) " ]; then \
    echo "$(3) $$(basename $$log .log): checks [$$failed] failed, expected [$(2)], drained at power-up $$(sed -n 's/^POWER-UP drained //p' $$log) ($$log)"; exit 1; \
  fi; \
  echo "$(3) $$(basename $$log .log): failed as expected on $(2) ($$misses), drained at power-up $$(sed -n 's/^POWER-UP drained //p' $$log)"; \
done
endef

r13-rate-switch-start-cases: r13-final
	@rm -rf $(R13_START_CASE_DIR)
	@mkdir -p $(dir $(R13_START_CASE_BENCH))
	@cp $(ECO_SRC)/tb/sheki_se_tb.sv $(R13_START_CASE_BENCH)
	@patch -s $(R13_START_CASE_BENCH) < tests/cases/drained_start_at_release.patch
	@$(R13_MAKE) rate-switch-netlist $(R13_START_LOAD) RATE_SWITCH_START_SEED=$(R13_START_CASE_SEED) \
	  RATE_SWITCH_DIR=$(R13_START_CASE_DIR)/at_release \
	  RATE_SWITCH_NETLIST_FILES="$(subst tb/sheki_se_tb.sv,$(abspath $(R13_START_CASE_BENCH)),$(R13_START_CASE_FILES))" \
	  > $(R13_START_CASE_DIR)/at_release.log 2>&1 || true
	@$(call start_case_expect,$(R13_START_CASE_DIR)/at_release,no_credit_while_drained,period from the release)
	@mkdir -p $(R13_START_CASE_DIR)/first_period
	@printf '`define RATE_SWITCH_DRAINED_CREDIT_FIRST\n' > $(R13_START_CASE_DIR)/first_period/define.sv
	@$(R13_MAKE) rate-switch-netlist $(R13_START_LOAD) RATE_SWITCH_START_SEED=$(R13_START_CASE_SEED) \
	  RATE_SWITCH_DIR=$(R13_START_CASE_DIR)/first_period \
	  RATE_SWITCH_NETLIST_FILES="$(abspath $(R13_START_CASE_DIR))/first_period/define.sv $(R13_START_CASE_FILES)" \
	  > $(R13_START_CASE_DIR)/first_period.log 2>&1 || true
	@$(call start_case_expect,$(R13_START_CASE_DIR)/first_period,no_credit_while_drained,credit in the first period)

# power-on on the 1.3 netlist: the clk_fast edge of each of the first clk_core
# edges after the release, the credit outputs after it, and the first edge at
# which the logic is out of reset and its port registers take their pins, from
# a probe bound into the rate-switch top. A run that prints no figures fails
R13_POWER_ON_DIR = $(R13_BUILD)/power_on

.PHONY: r13-power-on

r13-power-on: r13-final
	@mkdir -p $(R13_POWER_ON_DIR)
	@$(R13_MAKE) rate-switch-netlist RATE_SWITCH_STARTS="x random" RATE_SWITCH_DIRECT= RATE_SWITCH_NETLIST_OFFSETS=0 \
	  RATE_SWITCH_DIR=$(R13_POWER_ON_DIR) \
	  RATE_SWITCH_NETLIST_FILES="$(abspath tests/cases/power_on_probe.sv) $(R13_START_CASE_FILES)" \
	  > $(R13_POWER_ON_DIR)/make.log 2>&1 || { tail $(R13_POWER_ON_DIR)/make.log; exit 1; }
	@for log in $(R13_POWER_ON_DIR)/netlist_*.log; do \
	  grep -q "^POWER-ON first edge with the logic released" $$log || { echo "power-on: no figures in $$log"; exit 1; }; \
	  echo "$$(basename $$log .log):"; \
	  sed -n 's/^POWER-ON /  /p' $$log; \
	done
