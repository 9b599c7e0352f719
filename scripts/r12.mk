# release 1.2 is the patched rtl of release 1.1 through the whole flow again,
# with the port clock gates beside their registers. The copy of the project
# that make builds 1.1 from (eco-src) runs the flow and the checks of the
# layout into a folder of its own
R12_NAME = r12
R12_DIR = $(BUILD)/$(R12_NAME)
R12_BUILD = $(abspath $(R12_DIR))
R12_FINAL_DIR = $(R12_DIR)/final
R12_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(R12_BUILD) CLOCK_GATE_PLAN=registers \
  HANDOFF_LAYOUT_DIR=$(R12_BUILD)/final

.PHONY: r12-place r12-global-route r12-final r12-equiv r12-handoff r12-views r12-views-case r12-lef r12-lef-case \
  r12-floorplan r12-floorplan-case r12-clock-tree r12-clock-tree-case r12-scan-shift r12-scan-shift-swap-case r12-four-state \
  r12-four-state-case r12-rate-switch-netlist r12-ci-place r12-ci-equiv r12-ci-floorplan signoff-run-r12 \
  signoff-ci-r12 signoff-early-r12

r12-place: eco-src
	@$(R12_MAKE) place

r12-global-route: eco-src
	@$(R12_MAKE) global_route

# to GDS, with the timing of each mode and corner and the pictures
r12-final: eco-src
	@$(R12_MAKE) final

# the final netlist against the synthesized netlist and the patched rtl
r12-equiv: r12-final
	$(call run_netlist_equivalence,$(R12_DIR)/synth/$(DESIGN_NAME).v,$(R12_FINAL_DIR)/$(DESIGN_NAME).odb,\
	  $(R12_DIR)/equiv,$(R12_DIR)/synth/stages,$(ECO_RTL_FILES),$(ECO_SRC)/rtl)

# hand-off views of the 1.2 layout under build/r12/handoff, held to the layout
r12-handoff: r12-final
	@$(R12_MAKE) handoff

r12-views: r12-handoff
	@$(R12_MAKE) check-views check-mux-constraints

r12-views-case: r12-handoff
	@$(R12_MAKE) check-views-case check-mux-constraints-case

# the chip's abstract must not change: the 1.2 LEF against that of 1.1, pin
# for pin, and a copy with one pin moved must fail
R12_LEF = $(R12_DIR)/handoff/$(DESIGN_NAME).lef
R12_LEF_CASE = $(R12_DIR)/lef_case/$(DESIGN_NAME).lef

r12-lef: r12-handoff handoff
	@python3 scripts/check_views.py lef-pins $(HANDOFF_LEF) $(R12_LEF)

r12-lef-case: r12-handoff handoff
	@mkdir -p $(dir $(R12_LEF_CASE))
	@python3 scripts/bad_view.py $(VIEW_PIN_CASE).rule $(R12_LEF) $(R12_LEF_CASE)
	@if python3 scripts/check_views.py lef-pins $(HANDOFF_LEF) $(R12_LEF_CASE) > $(dir $(R12_LEF_CASE))/check.log 2>&1; then \
	  echo "lef case: a moved pin passed"; exit 1; fi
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
