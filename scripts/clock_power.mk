# clock-tree power of clk_core at TT, full rate, in the sustained, idle-port and
# all-idle workloads: every cell from the mux output to the registers, with
# each port gate's output at the duty of its enable. Both targets read the
# patched copy and the layouts as they stand and never make them

CLOCK_POWER_BUILD = $(BUILD)/clock_power
CLOCK_POWER_THREADS = 4

# the layout: its database (or a DEF) and its extraction
CLOCK_POWER_DB ?= $(R13_FINAL_DIR)/$(DESIGN_NAME).odb
CLOCK_POWER_SPEF ?= $(R13_FINAL_DIR)/$(DESIGN_NAME).spef
# the results go to a folder named after the layout's folder under the build
# folder: build/clock_power/r13_final for the default
CLOCK_POWER_LAYOUT = $(subst /,_,$(patsubst $(BUILD)/%,%,$(patsubst %/,%,$(dir $(CLOCK_POWER_DB)))))
CLOCK_POWER_DIR ?= $(CLOCK_POWER_BUILD)/$(CLOCK_POWER_LAYOUT)

# where the tree starts: the clock mux output, on which the constraints make clk_core
CLOCK_POWER_MUX_OUTPUT = *u_test_mux.u_select/Y

# the kit's TT views of the layout's thresholds, and the register file's typical view
CLOCK_POWER_LIB_FILES = $(foreach vt,$(LAYOUT_VT),$(foreach group,$(CELL_GROUPS),\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) $(MACRO_LIB)

# duties of the enables, from the patched testbench with the monitor bound
# onto every se_clock_gate. sustained: run workload over its measured window of
# 2,000 cycles, the window_on window that the bench reports as FIGURE
# window_start_ns / window_end_ns; idle ports: run hotspot over its first
# recording window. The third workload, all idle, sets every enable low.
CLOCK_POWER_SRC = $(ECO_SRC)
CLOCK_POWER_SIM_DIR = $(CLOCK_POWER_BUILD)/duties
CLOCK_POWER_MONITOR = tests/cases/gate_duty_monitor.sv
CLOCK_POWER_DUTY_TABLE = $(CLOCK_POWER_SIM_DIR)/duties.tsv
CLOCK_POWER_DUTIES ?= $(CLOCK_POWER_DUTY_TABLE)
CLOCK_POWER_SUSTAINED_CYCLES = 2000
CLOCK_POWER_BENCH_FILES = $(addprefix $(abspath $(CLOCK_POWER_SRC))/,model/sheki_se_model_pkg.sv tb/sheki_se_tb.sv \
  rtl/se_pkg.sv $(filter-out rtl/se_pkg.sv,$(patsubst $(CLOCK_POWER_SRC)/%,%,$(sort $(wildcard $(CLOCK_POWER_SRC)/rtl/*.sv)))) \
  macros/fakeregfile_128x64.sv) $(abspath $(CLOCK_POWER_MONITOR))

.PHONY: clock-power-duties clock-power clock-power-case

clock-power-duties: $(CLOCK_POWER_DUTY_TABLE)
	@cat $(CLOCK_POWER_DUTY_TABLE)

# the runs go again only when what they read changes
$(CLOCK_POWER_SIM_DIR)/inputs.sha: FORCE
	@test -f $(CLOCK_POWER_SRC)/patched \
	  || { echo "clock power: no patched copy in $(CLOCK_POWER_SRC); make eco-src makes it"; exit 1; }
	$(call stamp,$(CLOCK_POWER_BENCH_FILES) $(wildcard $(CLOCK_POWER_SRC)/macros/asap7/*.sv) tools/tools.mk \
	  scripts/clock_power.mk,$(call settings,BENCH_TOP BENCH_SEED BENCH_PLUSARGS CLOCK_POWER_SUSTAINED_CYCLES))

# the simulator runs in the copy, whose kit cell models it takes, with a cache
# and the logs of its own here
$(CLOCK_POWER_SIM_DIR)/workload.log $(CLOCK_POWER_SIM_DIR)/hotspot.log: BENCH_DIR = $(abspath $(CLOCK_POWER_SIM_DIR))
$(CLOCK_POWER_SIM_DIR)/workload.log $(CLOCK_POWER_SIM_DIR)/hotspot.log: NUM_CORES = $(CLOCK_POWER_THREADS)
$(CLOCK_POWER_SIM_DIR)/workload.log $(CLOCK_POWER_SIM_DIR)/hotspot.log: $(CLOCK_POWER_SIM_DIR)/%.log: \
  $(CLOCK_POWER_SIM_DIR)/inputs.sha
	@echo "clock power: run $* of the patched testbench with the duty monitor"
	@printf '%s\n' $(CLOCK_POWER_BENCH_FILES) > $(CLOCK_POWER_SIM_DIR)/files.f
	@(cd $(CLOCK_POWER_SRC) && $(call run_bench,$(abspath $(CLOCK_POWER_SIM_DIR))/files.f,$*,$(abspath $@).new)); \
	  grep -q '^BENCH PASS' $@.new || { echo "clock power: run $* did not pass ($@.new)"; exit 1; }
	@mv -f $@.new $@

# the duty table: one row for each gate that the monitor saw, with the rising
# edges of its clock in the window and those at which its enable was high. The
# windows must be the ones named above, every enable known and every test
# enable low. $(1): log, $(2): flag, $(3): window number, $(4): file of rows
# (gate, start and end in ps, edges, edges with the enable high)
define clock_power_window
awk -v flag=$(2) -v window=$(3) '$$1 == "GATE_DUTY" && $$2 == flag && $$3 == window { \
    if ($$9 != 0 || $$10 != 0) { print "clock power: " $$4 " has an unknown or a test enable in " FILENAME; bad = 1 } \
    printf "%s\t%d\t%d\t%d\t%d\n", $$4, $$5, $$6, $$7, $$8 } END { exit bad }' $(1) > $(4).new; \
sort $(4).new > $(4); rm -f $(4).new; \
test -s $(4) || { echo "clock power: no $(2) window $(3) in $(1)"; exit 1; }
endef

$(CLOCK_POWER_DUTY_TABLE): $(CLOCK_POWER_SIM_DIR)/workload.log $(CLOCK_POWER_SIM_DIR)/hotspot.log
	@set -e; dir=$(CLOCK_POWER_SIM_DIR); \
	  start=$$(sed -n 's/^FIGURE window_start_ns //p' $$dir/workload.log); \
	  end=$$(sed -n 's/^FIGURE window_end_ns //p' $$dir/workload.log); \
	  window=$$(awk -v s="$$start" -v e="$$end" \
	    '$$1 == "GATE_DUTY" && $$2 == "window_on" && int($$5 / 1000) == s && int($$6 / 1000) == e { print $$3; exit }' $$dir/workload.log); \
	  [ -n "$$window" ] || { echo "clock power: no window of the monitor from $$start to $$end ns in $$dir/workload.log"; exit 1; }; \
	  [ $$((end - start)) -eq $(CLOCK_POWER_SUSTAINED_CYCLES) ] \
	    || { echo "clock power: the measured window of workload is $$((end - start)) ns, not $(CLOCK_POWER_SUSTAINED_CYCLES)"; exit 1; }; \
	  $(call clock_power_window,$$dir/workload.log,window_on,$$window,$$dir/sustained.rows); \
	  $(call clock_power_window,$$dir/hotspot.log,recording,1,$$dir/idle_ports.rows); \
	  cut -f 1 $$dir/sustained.rows > $$dir/gates.txt; \
	  cut -f 1 $$dir/idle_ports.rows | cmp -s - $$dir/gates.txt \
	    || { echo "clock power: the two runs saw different gates"; exit 1; }; \
	  idle=$$(head -1 $$dir/idle_ports.rows | awk -F '\t' '{ printf "%.3f to %.3f ns", $$2 / 1000, $$3 / 1000 }'); \
	  { echo "# duties of the clock gates' enables: rising clock edges in each window and those with the enable high"; \
	    echo "# sustained: run workload, window_on window $$window, $$start to $$end ns"; \
	    echo "# idle_ports: run hotspot, recording window 1, $$idle"; \
	    printf 'gate\tsustained_edges\tsustained_high\tsustained_duty\tidle_ports_edges\tidle_ports_high\tidle_ports_duty\n'; \
	    join -t "$$(printf '\t')" $$dir/sustained.rows $$dir/idle_ports.rows \
	      | awk -F '\t' '{ printf "%s\t%d\t%d\t%.4f\t%d\t%d\t%.4f\n", $$1, $$4, $$5, $$5 / $$4, $$8, $$9, $$9 / $$8 }'; \
	  } > $@.new
	@mv -f $@.new $@

# the power of the layout; the script finds the tree from the mux output and
# fails where the tree has no gate or the duty table misses one of its gates
clock-power: NUM_CORES = $(CLOCK_POWER_THREADS)
clock-power: $(CLOCK_POWER_DUTIES)
	@test -f $(CLOCK_POWER_DB) || { echo "clock power: no $(CLOCK_POWER_DB)"; exit 1; }
	@test -f $(CLOCK_POWER_SPEF) || { echo "clock power: no $(CLOCK_POWER_SPEF)"; exit 1; }
	@mkdir -p $(CLOCK_POWER_DIR)
	@env -u SE_SCAN_ENABLE_FREE SE_MODE=full SDC_FILE=$(SDC_FILE) \
	  CLOCK_POWER_DB=$(CLOCK_POWER_DB) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) CLOCK_POWER_DUTIES=$(CLOCK_POWER_DUTIES) \
	  CLOCK_POWER_DIR=$(CLOCK_POWER_DIR) CLOCK_POWER_MUX_OUTPUT='$(CLOCK_POWER_MUX_OUTPUT)' \
	  CLOCK_POWER_LIB_FILES="$(CLOCK_POWER_LIB_FILES)" \
	  $(call run_layout,scripts/clock_power.tcl,$(CLOCK_POWER_DIR)/clock_power.log) \
	  || { grep -h "^clock power" $(CLOCK_POWER_DIR)/clock_power.log; exit 1; }
	@grep -h "^clock power\|^FIGURE" $(CLOCK_POWER_DIR)/clock_power.log

# the measurement must stop on a duty table that misses a gate of the tree:
# the table of clock-power-duties less its first gate, on the same layout
CLOCK_POWER_CASE_DIR = $(CLOCK_POWER_BUILD)/case

clock-power-case: $(CLOCK_POWER_DUTY_TABLE)
	@mkdir -p $(CLOCK_POWER_CASE_DIR)
	@awk -F '\t' '/^#/ || $$1 == "gate" { print; next } !dropped { dropped = $$1; next } { print } \
	  END { print dropped > "$(CLOCK_POWER_CASE_DIR)/dropped.txt" }' $(CLOCK_POWER_DUTY_TABLE) > $(CLOCK_POWER_CASE_DIR)/duties.tsv
	@$(MAKE) --no-print-directory clock-power CLOCK_POWER_DUTIES=$(CLOCK_POWER_CASE_DIR)/duties.tsv \
	  CLOCK_POWER_DIR=$(CLOCK_POWER_CASE_DIR) > $(CLOCK_POWER_CASE_DIR)/make.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "clock power case: the measurement passed a duty table without $$(cat $(CLOCK_POWER_CASE_DIR)/dropped.txt)"; exit 1; fi
	@grep -F "clock power: ERROR the duty table $(CLOCK_POWER_CASE_DIR)/duties.tsv misses the gate $$(cat $(CLOCK_POWER_CASE_DIR)/dropped.txt)." \
	  $(CLOCK_POWER_CASE_DIR)/clock_power.log \
	  || { echo "clock power case: no error for the missing $$(cat $(CLOCK_POWER_CASE_DIR)/dropped.txt) in $(CLOCK_POWER_CASE_DIR)/clock_power.log"; exit 1; }
	@echo "clock power case: failed as expected without $$(cat $(CLOCK_POWER_CASE_DIR)/dropped.txt)"
