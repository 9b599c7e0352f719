# the 1.0 layout's files are read, never made, from here, so that no 1.0 stage
# runs again
include tools/eco.mk

ECO_PREFIX = $(ECO_NAME)_
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN_NAME).v
ECO_START_DB = $(FINAL_DB)
ECO_START_SPEF = $(FINAL_DIR)/$(DESIGN_NAME).spef
ECO_START_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
ECO_START_RECORD = $(GLOBAL_PLACE_DIR)/scan_chains.csv
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
EQUIV_CLOCKS = clk_fast clk_slow apb_clk scan_clk

ECO_CHANGES_DIR = $(ECO_DIR)/changes
ECO_EDIT_DIR = $(ECO_DIR)/edit
ECO_FILL_DIR = $(ECO_DIR)/fill
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_START_TIMING_DIR = $(ECO_DIR)/start_timing
ECO_CONES = $(ECO_CHANGES_DIR)/cones.txt
ECO_EDIT_DB = $(ECO_EDIT_DIR)/$(DESIGN_NAME).odb
ECO_FILL_DB = $(ECO_FILL_DIR)/$(DESIGN_NAME).odb
ECO_FINAL_DB = $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
ECO_GDS = $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_PICTURE = $(ECO_FINAL_DIR)/$(DESIGN_NAME).png
ECO_WIRES_PICTURE = $(ECO_FINAL_DIR)/$(DESIGN_NAME)_m6_m7.png
ECO_RECORD = $(ECO_EDIT_DIR)/scan_chains.csv

.PHONY: eco-changes eco-edit eco-final eco-gds eco-timing eco-picture eco-equiv eco-scan-shift eco-four-state \
  eco-scan-shift-swap-case eco-four-state-case eco-wires-picture \
  eco-clock-tree eco-floorplan

eco-changes: $(ECO_CONES)
eco-edit: $(ECO_EDIT_DB)
eco-final: $(ECO_FINAL_DB) eco-timing eco-gds eco-picture
eco-gds: $(ECO_GDS)
eco-picture: $(ECO_PICTURE)
eco-wires-picture: $(ECO_WIRES_PICTURE)

define need_start
@for file in $(1); do test -f $$file || { echo "eco: no $$file; the 1.0 build must be complete"; exit 1; }; done
endef

# changed points by equivalence, and the cones that feed them in the patched
# netlist, down to the logic that the 1.0 layout has already
$(ECO_CHANGES_DIR)/inputs.sha: eco-synth FORCE
	$(call need_start,$(NETLIST) $(ECO_START_NETLIST))
	$(call stamp,$(NETLIST) $(ECO_NETLIST) $(ECO_START_NETLIST) scripts/eco_netlist.py tools/eco_changes.sh tools/eco.mk \
	  $(SC_LEF) $(MACRO_LEF) $(SLOW_LIB_FILES),$(call settings,EQUIV_CLOCKS))

$(ECO_CONES): $(ECO_CHANGES_DIR)/inputs.sha
	@echo "eco changes: $(ECO_CHANGES_DIR)"
	@$(call run_netlist_changes,$(ECO_CHANGES_DIR),$(NETLIST),$(ECO_NETLIST))
	@grep "^changes:" $(ECO_CHANGES_DIR)/changes.log
	@python3 scripts/eco_netlist.py cones --patched $(ECO_NETLIST) --registers $(ECO_CHANGES_DIR)/registers.txt \
	  --points $(ECO_CHANGES_DIR)/points.txt --layout $(ECO_START_NETLIST) --out $@ --lef $(SC_LEF) $(MACRO_LEF) --lib $(SLOW_LIB_FILES)

# the cones in the 1.0 final database, placed and routed with every other cell held
ECO_EDIT_SETTINGS = $(LAYOUT_SETTINGS) SCAN_EXCLUDE SCAN_NOT_LAST ROUTE_REPAIR_ROUNDS ECO_PREFIX

$(ECO_EDIT_DIR)/inputs.sha: $(ECO_CONES) FORCE
	$(call need_start,$(ECO_START_DB) $(ECO_START_RECORD))
	$(call stamp,$(ECO_START_DB) $(ECO_START_RECORD) $(ECO_CONES) flow/platform.tcl flow/functional_eco.tcl \
	  flow/eco_route.tcl,\
	  $(call settings,$(ECO_EDIT_SETTINGS)))

$(ECO_EDIT_DB): $(ECO_EDIT_DIR)/inputs.sha
	@echo "eco edit: $(ECO_EDIT_DIR)"
	@env RESULTS_DIR=$(ECO_EDIT_DIR) INPUT_DB=$(ECO_START_DB) ECO_CONES=$(ECO_CONES) \
	  SCAN_RECORD=$(ECO_START_RECORD) ECO_PREFIX=$(ECO_PREFIX) \
	  $(call run_layout,flow/functional_eco.tcl,$(ECO_EDIT_DIR)/edit.log)
	@grep -h "^eco" $(ECO_EDIT_DIR)/edit.log

# fill and extraction as in 1.0
$(ECO_FILL_DIR)/inputs.sha: $(ECO_EDIT_DB) FORCE
	$(call stamp,$(ECO_EDIT_DB) $(SDC_INPUTS) flow/corners.tcl flow/finish.tcl,\
	  $(call settings,$(CORNER_SETTINGS) FILL_CELLS SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE))

$(ECO_FILL_DB): $(ECO_FILL_DIR)/inputs.sha
	@echo "eco fill and extraction: $(ECO_FILL_DIR)"
	@env RESULTS_DIR=$(ECO_FILL_DIR) INPUT_DB=$(ECO_EDIT_DB) SDC_FILE=$(SDC_FILE) TIMING_CORNER=slow \
	  $(call run_layout,flow/finish.tcl,$(ECO_FILL_DIR)/finish.log)

# repair at both corners where the change reached, against the margins and
# the 1.0 layout's own worst slacks, routing, fill and extraction; the final
# views come from here
ECO_START_SETUP_REPORT = $(call eco_start_report,full_slow)
ECO_START_HOLD_REPORT = $(call eco_start_report,full_fast)

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_FILL_DB) FORCE
	$(call need_start,$(ECO_START_SETUP_REPORT) $(ECO_START_HOLD_REPORT))
	$(call stamp,$(ECO_FILL_DB) $(ECO_FILL_DIR)/$(DESIGN_NAME).spef $(ECO_EDIT_DIR)/added.txt \
	  $(ECO_START_SETUP_REPORT) $(ECO_START_HOLD_REPORT) \
	  $(ECO_EDIT_DIR)/rerouted.txt $(ECO_EDIT_DIR)/start_cells.tsv $(ECO_EDIT_DIR)/route_drc.rpt $(SDC_INPUTS) \
	  flow/corners.tcl flow/eco_route.tcl flow/eco_common.tcl flow/eco_repair.tcl,$(call settings,$(ECO_SETTINGS) ROUTE_REPAIR_ROUNDS))

$(ECO_FINAL_DB): $(ECO_FINAL_DIR)/inputs.sha
	@echo "eco repair: $(ECO_FINAL_DIR)"
	@env RESULTS_DIR=$(ECO_FINAL_DIR) INPUT_DB=$(ECO_FILL_DB) SPEF_FILE=$(ECO_FILL_DIR)/$(DESIGN_NAME).spef \
	  SDC_FILE=$(SDC_FILE) ECO_ADDED=$(ECO_EDIT_DIR)/added.txt ECO_REROUTED=$(ECO_EDIT_DIR)/rerouted.txt \
	  ECO_START_CELLS=$(ECO_EDIT_DIR)/start_cells.tsv ECO_ROUTE_DRC=$(ECO_EDIT_DIR)/route_drc.rpt \
	  ECO_START_SETUP_REPORT=$(ECO_START_SETUP_REPORT) ECO_START_HOLD_REPORT=$(ECO_START_HOLD_REPORT) \
	  $(call run_layout,flow/eco_repair.tcl,$(ECO_FINAL_DIR)/repair.log)
	@grep -h "^eco repair\|^eco figures" $(ECO_FINAL_DIR)/repair.log

# the GDS, the timing and the pictures, by the rules of the 1.0 final layout
$(eval $(call layout_outputs,$(ECO_FINAL_DIR),$(ECO_FINAL_DB),$(ECO_GDS),$(ECO_PICTURE),$(ECO_WIRES_PICTURE),eco))

# extracted timing of the eco layout and of the 1.0 layout beside it, each
# mode and corner in a session of its own. The rate modes of 1.0 are the
# reports that make final wrote; only shift, which 1.0 did not report, is
# timed here on the 1.0 layout
ECO_TIMING = $(ROUTED_TIMING) shift_slow shift_fast
eco_start_report = $(if $(filter $(1),$(ROUTED_TIMING)),$(FINAL_DIR),$(ECO_START_TIMING_DIR))/timing_$(1).rpt

eco-timing: $(foreach run,$(filter-out $(ROUTED_TIMING),$(ECO_TIMING)),$(ECO_START_TIMING_DIR)/timing_$(run).rpt) \
  $(foreach run,$(ECO_TIMING),$(ECO_FINAL_DIR)/timing_$(run).rpt)
	$(call need_start,$(foreach run,$(ECO_TIMING),$(call eco_start_report,$(run))))
	@printf '%-14s %10s %10s %10s %10s\n' run "1.0 setup" "1.1 setup" "1.0 hold" "1.1 hold"
	@for run in $(ECO_TIMING); do \
	  start=$(FINAL_DIR)/timing_$$run.rpt; \
	  case " $(ROUTED_TIMING) " in *" $$run "*) ;; *) start=$(ECO_START_TIMING_DIR)/timing_$$run.rpt ;; esac; \
	  printf '%-14s %10s %10s %10s %10s\n' $$run \
	    $$(awk '/^worst slack max/ { print $$4 }' $$start) \
	    $$(awk '/^worst slack max/ { print $$4 }' $(ECO_FINAL_DIR)/timing_$$run.rpt) \
	    $$(awk '/^worst slack min/ { print $$4 }' $$start) \
	    $$(awk '/^worst slack min/ { print $$4 }' $(ECO_FINAL_DIR)/timing_$$run.rpt); \
	done

$(ECO_START_TIMING_DIR)/timing_%.sha: FORCE
	$(call need_start,$(ECO_START_DB) $(ECO_START_SPEF))
	$(call stamp,$(ECO_START_DB) $(ECO_START_SPEF) $(SDC_INPUTS) flow/corners.tcl flow/routed_timing.tcl,\
	  $(call settings,$(CORNER_SETTINGS) CLOCK_WIRE_LAYER SE_SCAN_ENABLE_FREE) $*)

$(ECO_START_TIMING_DIR)/timing_%.rpt: $(ECO_START_TIMING_DIR)/timing_%.sha
	@env INPUT_DB=$(ECO_START_DB) SPEF_FILE=$(ECO_START_SPEF) SDC_FILE=$(SDC_FILE) \
	  SE_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) REPORT_FILE=$@ \
	  $(call run_layout,flow/routed_timing.tcl,$(ECO_START_TIMING_DIR)/timing_$*.log)
	@echo "1.0 timing $*: $$(head -4 $@ | tr '\n' ' ')"

# the eco netlist against the patched synthesis and the patched RTL
eco-equiv: $(ECO_FINAL_DB)
	$(call run_netlist_equivalence,$(ECO_NETLIST),$(ECO_FINAL_DB),$(ECO_DIR)/equiv,$(ECO_DIR)/synth/stages,\
	  $(ECO_RTL_FILES),$(ECO_SRC)/rtl)

# the checks of 1.0 on the eco layout, with their outputs under the eco's folder
ECO_CHECK = $(MAKE) --no-print-directory NETLIST_SIM=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v SCAN_RECORD=$(ECO_RECORD) \
  NETLIST_SIM_DIR=$(ECO_DIR)/netlist_sims

eco-scan-shift: $(ECO_FINAL_DB)
	@$(ECO_CHECK) scan-shift scan-shift-case

eco-four-state: $(ECO_FINAL_DB)
	@$(ECO_CHECK) four-state

eco-scan-shift-swap-case: $(ECO_FINAL_DB)
	@$(ECO_CHECK) scan-shift-swap-case

eco-four-state-case: $(ECO_FINAL_DB)
	@$(ECO_CHECK) four-state-case

# the register file views of 1.0 are taken as they are, never made again here
eco-clock-tree: $(ECO_FINAL_DB)
	@$(MAKE) --no-print-directory -o $(MACRO_LIB_SLOW) -o $(MACRO_LIB_FAST) check-clock-tree CLOCK_TREE_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  CLOCK_TREE_SPEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).spef CLOCK_TREE_DIR=$(ECO_DIR)/clock_tree

eco-floorplan: $(ECO_FINAL_DB)
	@$(MAKE) --no-print-directory check-floorplan-detailed CHECK_DETAILED_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def
