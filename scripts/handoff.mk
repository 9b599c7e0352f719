# hand-off views for the chip, from the layout of the newest release, 1.3
# (r12-handoff gives those of 1.2).
# Each mode and corner has a layout session of its own, which writes that
# Liberty view; the slow sessions also write their mode's constraints, and full
# at slow the abstract
HANDOFF_LAYOUT_DIR ?= $(R13_FINAL_DIR)
HANDOFF_DB = $(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).odb
HANDOFF_LAYOUT_GDS = $(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).gds
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES = full reduced shift
HANDOFF_CORNERS = slow fast
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
MUX_SDC = constraints/sheki_se_clock_mux.sdc

HANDOFF_LIBS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(session).lib)
HANDOFF_STAMPS = $(HANDOFF_LIBS:.lib=.sha)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_GDS = $(HANDOFF_DIR)/$(DESIGN_NAME).gds
HANDOFF_MUX_SDC = $(HANDOFF_DIR)/$(notdir $(MUX_SDC))
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
  $(HANDOFF_MUX_SDC)

.PHONY: handoff check-mux-constraints check-mux-constraints-case check-views check-views-case

handoff: $(HANDOFF_DIR)/manifest.csv
	@cut -d , -f 1 $< | tail -n +2

# the sessions read the block's own constraints, not the chip's mux file
$(HANDOFF_STAMPS): $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sha: $(HANDOFF_DB) $(MACRO_VIEWS) FORCE
	$(call stamp,$(HANDOFF_DB) $(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).spef $(MACRO_VIEWS) $(filter-out $(MUX_SDC),$(SDC_INPUTS)) \
	  flow/corners.tcl flow/handoff.tcl,$(call settings,$(CORNER_SETTINGS)) $*)

$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sha
	@echo "hand-off session: $*"
	@env -u SE_SCAN_ENABLE_FREE INPUT_DB=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).spef SDC_FILE=$(SDC_FILE) \
	  SE_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) VIEW_DIR=$(HANDOFF_DIR) \
	  $(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/$*.log)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_%_slow.lib
	@test -f $@ || { echo "hand-off: the session $*_slow wrote no $@"; exit 1; }

$(HANDOFF_LEF): $(HANDOFF_DIR)/$(DESIGN_NAME)_full_slow.lib
	@test -f $@ || { echo "hand-off: the session full_slow wrote no $@"; exit 1; }

# the kit has one extraction rule set, so every corner gets the one extraction
$(HANDOFF_SPEFS): $(HANDOFF_DB)
	@mkdir -p $(@D)
	@cp $(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).spef $@

$(HANDOFF_NETLIST): $(HANDOFF_DB)
	@mkdir -p $(@D)
	@cp $(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).v $@

$(HANDOFF_GDS): $(HANDOFF_LAYOUT_GDS)
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_MUX_SDC): $(MUX_SDC)
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_LAYOUT_DIR) $(DESIGN_NAME) > $@.new && mv -f $@.new $@

# the views against the final layout: each Liberty view against the final
# netlist and its parasitics under the same port conditions, timed by the
# layout tool, and the abstract against the final DEF
VIEW_CHECK_DIR = $(BUILD)/view_check
VIEW_CHECK_RUNS = $(HANDOFF_SESSIONS)
VIEW_ARC_CASE = tests/cases/views_moved_arc
VIEW_PIN_CASE = tests/cases/views_moved_pin
VIEW_CASE_RUN = full_slow
VIEW_CASE_LIB = $(VIEW_CHECK_DIR)/case/$(DESIGN_NAME)_$(VIEW_CASE_RUN).lib
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
view_libs = $(if $(filter slow,$(call view_corner,$(1))),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))

# $(1): run, $(2): Liberty view, $(3): figures
define view_figures
env VIEW_ROLE=view SE_MODE=$(call view_mode,$(1)) VIEW_LIBS=$(2) VIEW_NETLIST=$(VIEW_CHECK_DIR)/wrapper.v \
  VIEW_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(call view_mode,$(1)).sdc VIEW_FIGURES=$(3) VIEW_WORK=$(dir $(3)) \
  sta -no_init -no_splash -exit scripts/view_timing.tcl > $(3:.txt=.log) 2>&1 \
  || { tail -5 $(3:.txt=.log); rm -f $(3); exit 1; }
endef

$(VIEW_CHECK_DIR)/wrapper.v: $(HANDOFF_NETLIST) scripts/check_views.py
	@mkdir -p $(@D)
	@python3 scripts/check_views.py wrapper $< $(DESIGN_NAME) $@ > /dev/null

$(VIEW_CHECK_DIR)/netlist_%.txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) scripts/view_timing.tcl
	@mkdir -p $(VIEW_CHECK_DIR)/$*
	@env VIEW_ROLE=flat SE_MODE=$(call view_mode,$*) VIEW_LIBS="$(call view_libs,$*)" VIEW_NETLIST=$(HANDOFF_NETLIST) \
	  VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(call view_corner,$*).spef \
	  VIEW_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(call view_mode,$*).sdc VIEW_FIGURES=$@ VIEW_WORK=$(VIEW_CHECK_DIR)/$* \
	  $(call run_layout,scripts/view_timing.tcl,$(VIEW_CHECK_DIR)/netlist_$*.log) \
	  || { tail -5 $(VIEW_CHECK_DIR)/netlist_$*.log; rm -f $@; exit 1; }

$(VIEW_CHECK_DIR)/view_%.txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(VIEW_CHECK_DIR)/wrapper.v $(HANDOFF_SDCS) \
  scripts/view_timing.tcl
	@$(call view_figures,$*,$<,$@)

check-views: $(foreach run,$(VIEW_CHECK_RUNS),$(VIEW_CHECK_DIR)/netlist_$(run).txt $(VIEW_CHECK_DIR)/view_$(run).txt) \
  $(HANDOFF_LEF) $(HANDOFF_DB)
	@status=0; \
	  for run in $(VIEW_CHECK_RUNS); do \
	    python3 scripts/check_views.py timing $$run $(VIEW_CHECK_DIR)/netlist_$$run.txt $(VIEW_CHECK_DIR)/view_$$run.txt \
	      > $(VIEW_CHECK_DIR)/check_$$run.log 2>&1 || status=1; \
	    grep -v "^FAIL" $(VIEW_CHECK_DIR)/check_$$run.log; \
	    grep -m5 "^FAIL" $(VIEW_CHECK_DIR)/check_$$run.log; \
	  done; \
	  python3 scripts/check_views.py layout $(HANDOFF_LEF) $(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).def \
	    > $(VIEW_CHECK_DIR)/check_layout.log 2>&1 || status=1; \
	  cat $(VIEW_CHECK_DIR)/check_layout.log; \
	  exit $$status

# $(1): case, $(2): log; the FAIL lines must be exactly those that the case expects
define view_case_verdict
status=$$?; \
  failed=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(2) | sort | tr '\n' ';'); \
  expected=$$(sort $(1).expected | tr '\n' ';'); \
  if [ $$status -ne 1 ] || [ "$$failed" != "$$expected" ]; then \
    echo "view case $(notdir $(1)): exit $$status, failed [$$failed], expected [$$expected] ($(2))"; exit 1; \
  fi; \
  echo "view case $(notdir $(1)): failed as expected on $$(echo $$failed | tr ';' ' ' | sed 's/ *$$//')"
endef

# one arc moved in a Liberty view and one pin moved in the abstract, each of
# which the check must reject for that arc or pin alone
check-views-case: $(VIEW_CHECK_DIR)/netlist_$(VIEW_CASE_RUN).txt $(VIEW_CHECK_DIR)/wrapper.v \
  $(HANDOFF_DIR)/$(DESIGN_NAME)_$(VIEW_CASE_RUN).lib $(HANDOFF_LEF) $(HANDOFF_DB)
	@mkdir -p $(VIEW_CHECK_DIR)/case
	@python3 scripts/bad_view.py $(VIEW_ARC_CASE).rule $(HANDOFF_DIR)/$(DESIGN_NAME)_$(VIEW_CASE_RUN).lib $(VIEW_CASE_LIB)
	@$(call view_figures,$(VIEW_CASE_RUN),$(VIEW_CASE_LIB),$(VIEW_CHECK_DIR)/case/view_$(VIEW_CASE_RUN).txt)
	@python3 scripts/check_views.py timing $(VIEW_CASE_RUN) $(VIEW_CHECK_DIR)/netlist_$(VIEW_CASE_RUN).txt \
	  $(VIEW_CHECK_DIR)/case/view_$(VIEW_CASE_RUN).txt > $(VIEW_CHECK_DIR)/case/arc.log 2>&1; \
	  $(call view_case_verdict,$(VIEW_ARC_CASE),$(VIEW_CHECK_DIR)/case/arc.log)
	@python3 scripts/bad_view.py $(VIEW_PIN_CASE).rule $(HANDOFF_LEF) $(VIEW_CHECK_DIR)/case/$(DESIGN_NAME).lef
	@python3 scripts/check_views.py layout $(VIEW_CHECK_DIR)/case/$(DESIGN_NAME).lef $(HANDOFF_LAYOUT_DIR)/$(DESIGN_NAME).def \
	  > $(VIEW_CHECK_DIR)/case/pin.log 2>&1; \
	  $(call view_case_verdict,$(VIEW_PIN_CASE),$(VIEW_CHECK_DIR)/case/pin.log)

# the chip-level mux constraints, read in each mode on the block alone and
# once under a wrapper instance; any warning while they are read fails
MUX_CHECK_DIR = $(BUILD)/view_check/mux
MUX_CHECK_RUNS = full: reduced: shift: full:u_se
MUX_CASE = tests/cases/views_mux_misnamed
VIEW_CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

# each run is a mode and an instance path, empty for the block alone
# $(1): constraints, $(2): runs as mode:instance, $(3): folder
define check_mux
status=0; \
  for run in $(2); do \
    mode=$${run%%:*}; instance=$${run#*:}; name=$$mode$${instance:+_$$instance}; \
    env MUX_SDC=$(1) SE_MODE=$$mode MUX_INSTANCE=$$instance MUX_LEFS="$(VIEW_CHECK_LEFS)" \
      MUX_LIBS="$(SLOW_LIB_FILES)" MUX_NETLISTS="$(HANDOFF_NETLIST) $${instance:+$(VIEW_CHECK_DIR)/wrapper.v}" \
      MUX_TOP=$(DESIGN_NAME)$${instance:+_top} MUX_READ_LOG=$(3)/$${name}_read.log \
      openroad -no_init -no_splash -threads 2 -exit scripts/check_mux_constraints.tcl > $(3)/$${name}.log 2>&1 \
      || { echo "FAIL mux constraints $$name: the session failed ($(3)/$${name}.log)"; \
           grep -m3 "Error\|ERROR" $(3)/$${name}.log; status=1; continue; }; \
    if [ ! -f $(3)/$${name}_read.log ]; then \
      echo "FAIL mux constraints $$name: no log of the read"; status=1; \
    elif grep -qi "warning\|error" $(3)/$${name}_read.log; then \
      echo "FAIL mux constraints $$name: the read was not clean"; grep -i "warning\|error" $(3)/$${name}_read.log; \
      status=1; \
    else \
      grep "^mux constraints:" $(3)/$${name}.log; \
    fi; \
  done; \
  [ $$status -eq 0 ]
endef

check-mux-constraints: $(HANDOFF_NETLIST) $(VIEW_CHECK_DIR)/wrapper.v $(MUX_SDC)
	@mkdir -p $(MUX_CHECK_DIR)
	@$(call check_mux,$(MUX_SDC),$(MUX_CHECK_RUNS),$(MUX_CHECK_DIR))

# the check on a copy with one pin misnamed must fail, on a warning that names
# that pin
check-mux-constraints-case: $(HANDOFF_NETLIST) $(MUX_SDC)
	@mkdir -p $(MUX_CHECK_DIR)/case
	@python3 scripts/bad_view.py $(MUX_CASE).rule $(MUX_SDC) $(MUX_CHECK_DIR)/case/$(notdir $(MUX_SDC)) > /dev/null
	@{ $(call check_mux,$(MUX_CHECK_DIR)/case/$(notdir $(MUX_SDC)),full:,$(MUX_CHECK_DIR)/case); } \
	  > $(MUX_CHECK_DIR)/case/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL mux constraints full: the read was not clean" $(MUX_CHECK_DIR)/case/check.log; then \
	    echo "mux constraints case: exit $$status without the expected failure ($(MUX_CHECK_DIR)/case/check.log)"; exit 1; \
	  fi; \
	  while read -r name; do \
	    grep -i "warning" $(MUX_CHECK_DIR)/case/check.log | grep -Fq "$$name" \
	      || { echo "mux constraints case: no warning names $$name"; exit 1; }; \
	  done < $(MUX_CASE).expected; \
	  echo "mux constraints case: failed as expected, on a warning naming $$(cat $(MUX_CASE).expected)"
