# release 1.2 is the patched rtl of release 1.1 through the whole flow again,
# with the port clock gates beside their registers. The copy of the project
# that make builds 1.1 from (eco-src) runs the flow and the checks of the
# layout into a folder of its own
R12_NAME = r12
R12_DIR = $(BUILD)/$(R12_NAME)
R12_BUILD = $(abspath $(R12_DIR))
R12_FINAL_DIR = $(R12_DIR)/final
R12_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(R12_BUILD) CLOCK_GATE_PLAN=registers

.PHONY: r12-place r12-global-route r12-final r12-equiv eco-handoff r12-lef r12-lef-case r12-bank-timing \
  r12-floorplan r12-floorplan-case r12-clock-tree r12-clock-tree-case r12-scan-shift r12-scan-shift-swap-case r12-four-state \
  r12-four-state-case r12-rate-switch-netlist r12-wires-picture r12-ci-place r12-ci-equiv r12-ci-floorplan signoff-run-r12 \
  signoff-ci-r12 signoff-early-r12

r12-place: eco-src
	@$(R12_MAKE) place

r12-global-route: eco-src
	@$(R12_MAKE) global_route

# to GDS, with the timing of each mode and corner and the pictures
r12-final: eco-src
	@$(R12_MAKE) final

# the final netlist against the synthesized netlist and the patched rtl
R12_EQUIV_DIR = $(R12_DIR)/equiv

r12-equiv: r12-final
	$(call run_netlist_equivalence,$(R12_DIR)/synth/$(DESIGN_NAME).v,$(R12_FINAL_DIR)/$(DESIGN_NAME).odb,$(R12_EQUIV_DIR),$(R12_DIR)/synth/stages,$(ECO_RTL_FILES),$(ECO_SRC)/rtl)

# the 1.2 layout's files for the hand-off views, which make handoff takes by default
$(R12_FINAL_DIR)/$(DESIGN_NAME).odb $(R12_FINAL_DIR)/$(DESIGN_NAME).gds: r12-final ;

# the views of release 1.1, whose abstract the chip holds
eco-handoff: eco-final
	@$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT_DIR=$(ECO_FINAL_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff

# the chip's abstract must not change: the 1.2 LEF against that of 1.1, pin
# for pin, and a copy with one pin moved must fail
R12_LEF_CASE = $(R12_DIR)/lef_case/$(DESIGN_NAME).lef

r12-lef: handoff eco-handoff
	@python3 scripts/check_views.py lef-pins $(ECO_DIR)/handoff/$(DESIGN_NAME).lef $(HANDOFF_LEF)

r12-lef-case: handoff eco-handoff
	@mkdir -p $(dir $(R12_LEF_CASE))
	@python3 scripts/bad_view.py $(VIEW_PIN_CASE).rule $(HANDOFF_LEF) $(R12_LEF_CASE)
	@if python3 scripts/check_views.py lef-pins $(ECO_DIR)/handoff/$(DESIGN_NAME).lef $(R12_LEF_CASE) \
	  > $(dir $(R12_LEF_CASE))/check.log 2>&1; then echo "lef case: a moved pin passed"; exit 1; fi
	@echo "lef case: failed as expected, $$(grep -c '^FAIL' $(dir $(R12_LEF_CASE))/check.log) difference(s)"

# the project's own checks on the 1.2 layout and netlist, with their cases
r12-floorplan: r12-final
	@$(R12_MAKE) check-floorplan check-floorplan-detailed CHECK_DETAILED_DEF=$(R12_BUILD)/final/$(DESIGN_NAME).def

r12-floorplan-case: eco-src
	@$(R12_MAKE) check-floorplan-case

r12-clock-tree: r12-final
	@$(R12_MAKE) check-clock-tree CLOCK_TREE_DEF=$(R12_BUILD)/final/$(DESIGN_NAME).def \
	  CLOCK_TREE_SPEF=$(R12_BUILD)/final/$(DESIGN_NAME).spef CLOCK_TREE_DIR=$(R12_BUILD)/clock_tree

r12-clock-tree-case: eco-src
	@$(R12_MAKE) check-clock-tree-case

r12-scan-shift: r12-final
	@$(R12_MAKE) scan-shift scan-shift-case

r12-scan-shift-swap-case: r12-final
	@$(R12_MAKE) scan-shift-swap-case

r12-four-state: r12-final
	@$(R12_MAKE) four-state

r12-four-state-case: r12-final
	@$(R12_MAKE) four-state-case

r12-rate-switch-netlist: r12-final
	@$(R12_MAKE) rate-switch-netlist

# the picture of the 1.2 layout's wires on m6 and m7
r12-wires-picture: r12-final
	@$(R12_MAKE) final_wires_picture

# the worst register file paths of the 1.2 layout in each mode and corner
r12-bank-timing: r12-final
	@$(R12_MAKE) bank-timing

# continuous integration places the newest release's design
r12-ci-place: eco-src
	@$(R12_MAKE) ci-place

r12-ci-equiv: eco-src
	@$(R12_MAKE) ci-equiv

r12-ci-floorplan: eco-src
	@$(R12_MAKE) check-floorplan

# the sign-off command on the 1.2 layout, against the 1.1 layout as its frozen
# start; build/signoff/sheki_se_r12 holds the report
signoff-run-r12: views eco-src
	$(SIGNOFF) run signoff/sheki_se_r12.toml $(SIGNOFF_FLAGS)

signoff-ci-r12: views eco-src
	$(SIGNOFF) run signoff/sheki_se_r12.toml -j $(CI_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci_r12

signoff-early-r12: views
	$(SIGNOFF) run signoff/sheki_se_r12.toml -j $(CI_JOBS) --early $(R12_DIR)/global_place/$(DESIGN_NAME).def \
	  --out $(BUILD)/signoff_early_r12

# clock-tree power of the 1.2 layout against the 1.1 layout's, by the same
# method; 1.2 must draw at least these shares less in the two workloads
R12_POWER_CUTS = sustained:20 idle_ports:15
R12_POWER_BASE = $(BUILD)/clock_power/eco1_final/summary.tsv
R12_POWER_NEW = $(BUILD)/clock_power/r12_final/summary.tsv

# $(1): summary of the 1.1 layout, $(2): summary of the 1.2 layout
define r12_power_compare
awk -F '\t' -v cuts="$(R12_POWER_CUTS)" 'BEGIN { n = split(cuts, list, " "); \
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

.PHONY: r12-clock-power r12-clock-power-case

r12-clock-power: r12-final eco-final
	@$(MAKE) --no-print-directory clock-power
	@$(MAKE) --no-print-directory clock-power CLOCK_POWER_DB=$(R12_FINAL_DIR)/$(DESIGN_NAME).odb \
	  CLOCK_POWER_SPEF=$(R12_FINAL_DIR)/$(DESIGN_NAME).spef
	@$(call r12_power_compare,$(R12_POWER_BASE),$(R12_POWER_NEW))

# the 1.1 layout against itself saves nothing and must fail
r12-clock-power-case: eco-final
	@$(MAKE) --no-print-directory clock-power
	@if $(call r12_power_compare,$(R12_POWER_BASE),$(R12_POWER_BASE)) > $(BUILD)/clock_power/case_compare.log; then \
	  echo "clock power case: the 1.1 layout passed against itself"; exit 1; fi
	@grep -q "^FAIL clock power sustained: 0.0% less" $(BUILD)/clock_power/case_compare.log \
	  || { echo "clock power case: no failure for the sustained workload in $(BUILD)/clock_power/case_compare.log"; exit 1; }
	@echo "clock power case: failed as expected ($$(grep -c ^FAIL $(BUILD)/clock_power/case_compare.log) workloads)"

# the worst paths to the port gates' enables of a final layout, the 1.2 layout
# by default
GATE_TIMING_DB ?= $(R12_FINAL_DIR)/$(DESIGN_NAME).odb
GATE_TIMING_DIR ?= $(dir $(GATE_TIMING_DB))gates

.PHONY: gate-timing
gate-timing: views
	$(call path_reports,flow/gate_timing.tcl,$(GATE_TIMING_DB),$(GATE_TIMING_DIR),gate enable)

# power-up starts of the rate switch. Each load run starts every flop and latch
# of a final netlist at a seeded random value and prints the drained register's
# power-up value, and on each netlist some run must start with it at 1
R12_START_SEEDS = 1 2 3 4 5
R12_START_DIR = $(R12_BUILD)/rate_switch_starts
R12_START_NETLISTS = r12:$(R12_BUILD)/final/$(DESIGN_NAME).v eco1:$(ECO_BUILD)/final/$(DESIGN_NAME).v
R12_START_LOAD = RATE_SWITCH_STARTS=random RATE_SWITCH_DIRECT=

.PHONY: r12-rate-switch-starts r12-rate-switch-start-cases

r12-rate-switch-starts: r12-final eco-final
	@failed=0; \
	for entry in $(R12_START_NETLISTS); do \
	  name=$${entry%%:*}; netlist=$${entry#*:}; ones=0; \
	  for seed in $(R12_START_SEEDS); do \
	    dir=$(R12_START_DIR)/$${name}_start$$seed; \
	    mkdir -p $$dir; \
	    $(R12_MAKE) rate-switch-netlist $(R12_START_LOAD) RATE_SWITCH_NETLIST=$$netlist \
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

# the load runs of start seed 1 on the 1.2 netlist, where drained powers up at
# 1, must fail the drained-silence check and nothing else: with the check as
# it stood at release 1.2, which opened a period at the release, and with a
# stray credit in the first period after the judging start
R12_START_CASE_DIR = $(R12_BUILD)/rate_switch_start_cases
R12_START_CASE_BENCH = $(R12_START_CASE_DIR)/at_release/sheki_se_tb.sv
R12_START_CASE_FILES = model/sheki_se_model_pkg.sv tb/sheki_se_tb.sv tb/rate_switch_top.sv \
  $(R12_BUILD)/final/$(DESIGN_NAME).v macros/fakeregfile_128x64.sv

# $(1): folder of the runs, $(2): expected checks, $(3): name
define r12_start_case_expect
for log in $(1)/netlist_*_random_*.log; do \
  failed=$$(sed -En 's/^(RATE )?CHECK ([A-Za-z0-9_]+) FAIL .*/\2/p' $$log | sort | tr '\n' ' '); \
  misses=$$(sed -n 's/^CHECK no_credit_while_drained FAIL (\(.*\))$$/\1/p' $$log); \
  if ! grep -q "^BENCH FAIL" $$log || ! grep -q "^RATE SWITCH PASS" $$log || [ "$$failed" != "$(2) " ]; then \
    echo "$(3) $$(basename $$log .log): checks [$$failed] failed, expected [$(2)] ($$log)"; exit 1; \
  fi; \
  echo "$(3) $$(basename $$log .log): failed as expected on $(2) ($$misses), drained at power-up $$(sed -n 's/^POWER-UP drained //p' $$log)"; \
done
endef

r12-rate-switch-start-cases: r12-final
	@rm -rf $(R12_START_CASE_DIR)
	@mkdir -p $(dir $(R12_START_CASE_BENCH))
	@cp $(ECO_SRC)/tb/sheki_se_tb.sv $(R12_START_CASE_BENCH)
	@patch -s $(R12_START_CASE_BENCH) < tests/cases/drained_start_at_release.patch
	@$(R12_MAKE) rate-switch-netlist $(R12_START_LOAD) RATE_SWITCH_DIR=$(R12_START_CASE_DIR)/at_release \
	  RATE_SWITCH_NETLIST_FILES="$(subst tb/sheki_se_tb.sv,$(abspath $(R12_START_CASE_BENCH)),$(R12_START_CASE_FILES))" \
	  > $(R12_START_CASE_DIR)/at_release.log 2>&1 || true
	@$(call r12_start_case_expect,$(R12_START_CASE_DIR)/at_release,no_credit_while_drained,period from the release)
	@mkdir -p $(R12_START_CASE_DIR)/first_period
	@printf '`define RATE_SWITCH_DRAINED_CREDIT_FIRST\n' > $(R12_START_CASE_DIR)/first_period/define.sv
	@$(R12_MAKE) rate-switch-netlist $(R12_START_LOAD) RATE_SWITCH_DIR=$(R12_START_CASE_DIR)/first_period \
	  RATE_SWITCH_NETLIST_FILES="$(abspath $(R12_START_CASE_DIR))/first_period/define.sv $(R12_START_CASE_FILES)" \
	  > $(R12_START_CASE_DIR)/first_period.log 2>&1 || true
	@$(call r12_start_case_expect,$(R12_START_CASE_DIR)/first_period,no_credit_while_drained,credit in the first period)

# power-on on the 1.2 netlist: the clk_fast edge of each of the first clk_core
# edges after the release, the credit outputs after it, and the first edge at
# which the logic is out of reset and its port registers take their pins, from
# a probe bound into the rate-switch top. A run that prints no figures fails
R12_POWER_ON_DIR = $(R12_BUILD)/power_on

.PHONY: r12-power-on

r12-power-on: r12-final
	@mkdir -p $(R12_POWER_ON_DIR)
	@$(R12_MAKE) rate-switch-netlist RATE_SWITCH_STARTS="x random" RATE_SWITCH_DIRECT= RATE_SWITCH_NETLIST_OFFSETS=0 \
	  RATE_SWITCH_DIR=$(R12_POWER_ON_DIR) \
	  RATE_SWITCH_NETLIST_FILES="$(abspath tests/cases/power_on_probe.sv) $(R12_START_CASE_FILES)" \
	  > $(R12_POWER_ON_DIR)/make.log 2>&1 || { tail $(R12_POWER_ON_DIR)/make.log; exit 1; }
	@for log in $(R12_POWER_ON_DIR)/netlist_*.log; do \
	  grep -q "^POWER-ON first edge with the logic released" $$log || { echo "power-on: no figures in $$log"; exit 1; }; \
	  echo "$$(basename $$log .log):"; \
	  sed -n 's/^POWER-ON /  /p' $$log; \
	done
