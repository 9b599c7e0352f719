# the simulator's command lines; kept out of tools/tools.mk, whose hash is one
# of the synthesis stamp's inputs
include tools/rate_switch.mk

RATE_SWITCH_NETLIST ?= $(BUILD)/final/$(DESIGN_NAME).v
RATE_SWITCH_DIR = $(BUILD)/rate_switch
RATE_SWITCH_TOP = rate_switch_top
RATE_SWITCH_THREADS ?= 2
RATE_SWITCH_STARTS ?= x random
RATE_SWITCH_START_SEED ?= 1
RATE_SWITCH_CASES = short_phase slow_switch bad_cells
RATE_SWITCH_CASE_DIR = tests/cases

# logs of a netlist run are named after the netlist's stage folder
RATE_SWITCH_STAGE = $(notdir $(patsubst %/,%,$(dir $(RATE_SWITCH_NETLIST))))
RATE_SWITCH_NETLIST_LOG = $(RATE_SWITCH_DIR)/netlist_$(RATE_SWITCH_STAGE)

.PHONY: rate-switch rate-switch-netlist rate-switch-case

# kit cell models: rvt as the kit gives them, lvt and slvt as run-time copies
# with the suffix changed, since the three thresholds share every function
RATE_SWITCH_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
RATE_SWITCH_KIT_MODELS = $(sort $(wildcard $(RATE_SWITCH_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(RATE_SWITCH_MODEL_DIR)/empty.v
RATE_SWITCH_CELLS = $(RATE_SWITCH_KIT_MODELS) $(RATE_SWITCH_DIR)/cells/asap7_L.v $(RATE_SWITCH_DIR)/cells/asap7_SL.v

$(RATE_SWITCH_DIR)/cells/asap7_%.v: $(RATE_SWITCH_KIT_MODELS)
	@mkdir -p $(@D)
	@cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

RATE_SWITCH_RTL_FILES = $(BENCH_FILES) tb/rate_switch_top.sv
RATE_SWITCH_NETLIST_FILES = model/sheki_se_model_pkg.sv tb/sheki_se_tb.sv tb/rate_switch_top.sv \
  $(RATE_SWITCH_NETLIST) macros/fakeregfile_128x64.sv

# $(1): file, $(2): names
define rate_switch_list
@mkdir -p $(RATE_SWITCH_DIR)
@printf '%s\n' $(2) > $(1)
endef

# a run passes only if the simulator ends with 0 and both the testbench and the
# monitor pass; reads run_status and sets failed
# $(1): name, $(2): log
define rate_switch_verdict
grep -E "^(FIGURE|BENCH|RATE SWITCH|RATE CHECK .* FAIL|CHECK .* FAIL)" $(2); \
if [ $$run_status -ne 0 ] || ! grep -q "^BENCH PASS" $(2) || ! grep -q "^RATE SWITCH PASS" $(2); then \
  grep -m3 "^ERROR" $(2); \
  echo "rate switch $(1): FAIL (exit $$run_status, $(2))"; failed=1; \
else \
  echo "rate switch $(1): pass"; \
fi
endef

rate-switch:
	$(call rate_switch_list,$(RATE_SWITCH_DIR)/rtl.f,$(RATE_SWITCH_RTL_FILES))
	@$(call run_rate_switch_rtl,$(RATE_SWITCH_DIR)/rtl.f,,+edge_log=$(RATE_SWITCH_DIR)/rtl_edges.txt,\
	  $(RATE_SWITCH_DIR)/rtl.log); \
	  run_status=$$?; failed=0; \
	  $(call rate_switch_verdict,rtl,$(RATE_SWITCH_DIR)/rtl.log); \
	  exit $$failed

# zero-delay: no SDF, so the phases are those of the sources as the gates pass them
rate-switch-netlist: $(RATE_SWITCH_CELLS)
	@test -f $(RATE_SWITCH_NETLIST) || { echo "rate switch netlist: no netlist $(RATE_SWITCH_NETLIST)"; exit 1; }
	@echo "rate switch netlist: $(RATE_SWITCH_NETLIST) $$(sha256sum $(RATE_SWITCH_NETLIST) | cut -c1-12)"
	$(call rate_switch_list,$(RATE_SWITCH_DIR)/netlist.f,$(RATE_SWITCH_NETLIST_FILES))
	@failed=0; \
	  for start in $(RATE_SWITCH_STARTS); do \
	    log=$(RATE_SWITCH_NETLIST_LOG)_$$start; \
	    $(call run_rate_switch_netlist,$(RATE_SWITCH_DIR)/netlist.f,$(RATE_SWITCH_CELLS),$$start,\
	      +edge_log=$${log}_edges.txt,$$log.log); \
	    run_status=$$?; \
	    $(call rate_switch_verdict,netlist $(RATE_SWITCH_STAGE) start $$start,$$log.log); \
	  done; \
	  exit $$failed

# each case damages what the monitor sees of the RTL; it must end with 1, the
# testbench must pass and exactly the checks that the case lists must fail
rate-switch-case:
	$(call rate_switch_list,$(RATE_SWITCH_DIR)/rtl.f,$(RATE_SWITCH_RTL_FILES))
	@for case in $(RATE_SWITCH_CASES); do \
	  log=$(RATE_SWITCH_DIR)/case_$$case.log; \
	  define=RATE_SWITCH_$$(echo $$case | tr a-z A-Z); \
	  $(call run_rate_switch_rtl,$(RATE_SWITCH_DIR)/rtl.f,$$define,,$$log); \
	  status=$$?; \
	  failed=$$(sed -n 's/^RATE CHECK \([a-z_]*\) FAIL .*/\1/p' $$log | sort | tr '\n' ' '); \
	  expected=$$(sort $(RATE_SWITCH_CASE_DIR)/rate_switch_$$case.expected | tr '\n' ' '); \
	  if [ $$status -ne 1 ] || ! grep -q "^BENCH PASS" $$log || [ "$$failed" != "$$expected" ]; then \
	    echo "rate switch case $$case: exit $$status, checks [$$failed] failed, expected [$$expected] ($$log)"; \
	    exit 1; \
	  fi; \
	  echo "rate switch case $$case: failed as expected on $$(echo $$failed)"; \
	done
