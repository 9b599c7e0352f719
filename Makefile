export DESIGN_NAME = sheki_se
export NUM_CORES = 8
BUILD = build

include flow/config.mk
include tools/tools.mk

# sources and constraints
RTL_FILES = $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE = rtl
RTL_PARAMETERS =
RTL_DEFINES =
SDC_FILE = constraints/sheki_se.sdc
# the chip-level mux constraints are a hand-off view, read by no stage
SDC_INPUTS = $(filter-out constraints/sheki_se_clock_mux.sdc,$(wildcard constraints/*))
SDC_HELPER_DIR = /opt/signoff
SYNTH_SDC = $(SDC_FILE)

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
SCAN_DIR = $(BUILD)/scan
PDN_DIR = $(BUILD)/pdn
GLOBAL_PLACE_DIR = $(BUILD)/global_place
PLACE_DIR = $(BUILD)/place
CTS_DIR = $(BUILD)/cts
GLOBAL_ROUTE_DIR = $(BUILD)/global_route
EQUIV_DIR = $(BUILD)/equiv

NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
SCAN_DB = $(SCAN_DIR)/$(DESIGN_NAME).odb
PDN_DB = $(PDN_DIR)/$(DESIGN_NAME).odb
GLOBAL_PLACE_DB = $(GLOBAL_PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_DB = $(PLACE_DIR)/$(DESIGN_NAME).odb
CTS_DB = $(CTS_DIR)/$(DESIGN_NAME).odb
GLOBAL_ROUTE_DB = $(GLOBAL_ROUTE_DIR)/$(DESIGN_NAME).odb
ROUTE_DIR = $(BUILD)/route
FILL_DIR = $(BUILD)/fill
FINAL_DIR = $(BUILD)/final
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN_NAME).odb
FILL_DB = $(FILL_DIR)/$(DESIGN_NAME).odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds

.PHONY: all views synth floorplan scan pdn global_place place timing picture cts global_route routed_timing route fill final \
  final_timing gds final_picture ci-place ci-equiv bench clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
global_place: $(GLOBAL_PLACE_DB)
place: $(PLACE_DB) timing picture
cts: $(CTS_DB)
global_route: $(GLOBAL_ROUTE_DB) routed_timing
route: $(ROUTE_DB)
fill: $(FILL_DB)
final: $(FINAL_DB) final_timing gds final_picture

# Each stage has a stamp that holds the hash of its inputs' content and of its
# settings. The stamp is rewritten only when that hash changes, so a stage runs
# again only when what it reads has changed, whatever the file dates say. The
# hashes and settings go without the build folder's path, so that a build
# folder given by another path reads the same. Each shell writes the new hash
# to a file of its own, since steps that run side by side may stamp one stage.
# $(1): input files, $(2): settings
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1) | cut -d ' ' -f 1; echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef
settings = $(foreach name,$(1),$(name)=$(subst $(BUILD)/,,$($(name))))

# what every layout stage reads through flow/platform.tcl
LAYOUT_SETTINGS = PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEF MACRO_NAME SLOW_LIB_FILES DONT_USE_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_CORES

# register file views at ss and ff
$(MACRO_VIEWS) &: scripts/sram_views.py $(MACRO_LIB)
	@mkdir -p $(MACRO_VIEW_DIR)
	@python3 scripts/sram_views.py $(LIB_DIR) $(MACRO_LIB) $(MACRO_VIEW_DIR) > $(MACRO_VIEW_DIR).log 2>&1 \
	  || { cat $(MACRO_VIEW_DIR).log; exit 1; }
	@cat $(MACRO_VIEW_DIR).log

views: $(MACRO_VIEWS)

# synthesis
SYNTH_SETTINGS = RTL_FILES RTL_PARAMETERS RTL_DEFINES SYNTH_DONT_USE SYNTH_EFFORT SYNTH_SDC \
  SE_MODE SE_SCAN_ENABLE_FREE

$(SYNTH_DIR)/inputs.sha: $(MACRO_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_INPUTS) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIB_FILES),\
	  $(call settings,$(SYNTH_SETTINGS)))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(SYNTH_DIR)"
	@$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log)

# floorplan: outline, macros, pins and taps
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) CORE_UTILIZATION CORE_WIDTH_TO_HEIGHT CORE_SIZE CORE_MARGIN \
  MACRO_HALO MACRO_CHANNEL MACRO_ROW_GAP MACRO_PAIR_GAP CLOCK_MUX_CELLS CLOCK_MUX_WIDTH CLOCK_MUX_HEIGHT \
  CLOCK_PATH_CELLS TAP_CELL_NAME TAP_DISTANCE

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) $(MACRO_VIEWS) FORCE
	$(call stamp,$(NETLIST) $(MACRO_VIEWS) flow/platform.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/clock_mux.tcl,\
	  $(call settings,$(FLOORPLAN_SETTINGS)))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: $(FLOORPLAN_DIR)"
	@env RESULTS_DIR=$(FLOORPLAN_DIR) NETLIST=$(NETLIST) \
	  $(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

# scan flops in place of the plain ones
$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/platform.tcl flow/scan_swap.tcl,$(call settings,$(LAYOUT_SETTINGS) SCAN_EXCLUDE))

$(SCAN_DB): $(SCAN_DIR)/inputs.sha
	@echo "scan flops: $(SCAN_DIR)"
	@env RESULTS_DIR=$(SCAN_DIR) INPUT_DB=$(FLOORPLAN_DB) \
	  $(call run_layout,flow/scan_swap.tcl,$(SCAN_DIR)/scan.log)

# power grid
$(PDN_DIR)/inputs.sha: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/platform.tcl flow/pdn.tcl,$(call settings,$(LAYOUT_SETTINGS) MACRO_HALO))

$(PDN_DB): $(PDN_DIR)/inputs.sha
	@echo "power grid: $(PDN_DIR)"
	@env RESULTS_DIR=$(PDN_DIR) INPUT_DB=$(SCAN_DB) \
	  $(call run_layout,flow/pdn.tcl,$(PDN_DIR)/pdn.log)

# global placement and scan chains
GLOBAL_PLACE_SETTINGS = $(LAYOUT_SETTINGS) PLACE_DENSITY SCAN_NOT_LAST SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE

$(GLOBAL_PLACE_DIR)/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(SDC_INPUTS) flow/platform.tcl flow/global_place.tcl flow/scan_stitch.tcl,\
	  $(call settings,$(GLOBAL_PLACE_SETTINGS)))

$(GLOBAL_PLACE_DB): $(GLOBAL_PLACE_DIR)/inputs.sha
	@echo "global placement: $(GLOBAL_PLACE_DIR)"
	@env RESULTS_DIR=$(GLOBAL_PLACE_DIR) INPUT_DB=$(PDN_DB) SDC_FILE=$(SDC_FILE) \
	  $(call run_layout,flow/global_place.tcl,$(GLOBAL_PLACE_DIR)/global_place.log)

# repair and detailed placement
PLACE_SETTINGS = $(LAYOUT_SETTINGS) PORT_BUFFER SETUP_MARGIN SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE

$(PLACE_DIR)/inputs.sha: $(GLOBAL_PLACE_DB) FORCE
	$(call stamp,$(GLOBAL_PLACE_DB) $(SDC_INPUTS) flow/platform.tcl flow/place.tcl,\
	  $(call settings,$(PLACE_SETTINGS)))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	@echo "placement: $(PLACE_DIR)"
	@env RESULTS_DIR=$(PLACE_DIR) INPUT_DB=$(GLOBAL_PLACE_DB) SDC_FILE=$(SDC_FILE) \
	  $(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log)

# timing of the placed design in each rate mode
timing: $(PLACE_DIR)/timing_full.rpt $(PLACE_DIR)/timing_reduced.rpt

$(PLACE_DIR)/timing_%.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_INPUTS) flow/platform.tcl flow/timing.tcl,\
	  $(call settings,$(LAYOUT_SETTINGS) SE_SCAN_ENABLE_FREE) $*)

$(PLACE_DIR)/timing_%.rpt: $(PLACE_DIR)/timing_%.sha
	@env INPUT_DB=$(PLACE_DB) SDC_FILE=$(SDC_FILE) SE_MODE=$* REPORT_FILE=$@ \
	  $(call run_layout,flow/timing.tcl,$(PLACE_DIR)/timing_$*.log)
	@echo "timing $*: $$(head -2 $@ | tr '\n' ' ')"

# picture of the placed layout, from the DEF
PICTURE = $(PLACE_DIR)/$(DESIGN_NAME).png

picture: $(PICTURE)

$(PICTURE): $(PLACE_DB) flow/picture.tcl
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DB:.odb=.def) PICTURE_PNG=$@ \
	  PICTURE_LAYERS="" PICTURE_WIDTH=640 \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# clock tree, then setup and hold repair at the slow and fast corners against
# the tree's own latencies; the post-tree DEF is what the clock tree check reads
CORNER_SETTINGS = $(LAYOUT_SETTINGS) FAST_LIB_FILES
CTS_SETTINGS = $(CORNER_SETTINGS) MACRO_CLOCK_PINS CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_WIRE_LAYER \
  CLOCK_MAX_SKEW CLOCK_ROOT_REACH SRAM_CLOCK_BUFFER CLOCK_GATE_CELLS CLOCK_GATE_CELL CLOCK_GATE_OFFSET \
  CLOCK_TRUNK_BUFFER CLOCK_TRUNK_PITCH CLOCK_DELAY_BUFFER CLOCK_BALANCE_STEP CLOCK_BALANCE_ROUNDS \
  SETUP_MARGIN HOLD_MARGIN SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE

# releases 1.0 and 1.1 hang the port clock gates at the first branch level;
# release 1.2 sets CLOCK_GATE_PLAN = registers, with each gate beside its own
# registers as a sink of the one tree
CLOCK_GATE_PLAN ?= first_branch
ifeq ($(CLOCK_GATE_PLAN),registers)
CTS_SCRIPTS = flow/cts_port_gates.tcl flow/clock_tree_common.tcl
CTS_SETTINGS := $(filter-out CLOCK_GATE_OFFSET CLOCK_TRUNK_BUFFER CLOCK_TRUNK_PITCH,$(CTS_SETTINGS)) CLOCK_GATE_REACH \
  CLOCK_LEAF_SLEW CLOCK_GATE_LATE
else
CTS_SCRIPTS = flow/cts.tcl flow/clock_gates.tcl flow/clock_tree_common.tcl
endif

$(CTS_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_INPUTS) flow/corners.tcl $(CTS_SCRIPTS),\
	  $(call settings,$(CTS_SETTINGS)))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	@echo "clock tree: $(CTS_DIR)"
	@env RESULTS_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DB) SDC_FILE=$(SDC_FILE) \
	  $(call run_layout,$(firstword $(CTS_SCRIPTS)),$(CTS_DIR)/cts.log)

# global routing, with a last repair on the routed wires
GLOBAL_ROUTE_SETTINGS = $(CORNER_SETTINGS) CLOCK_WIRE_LAYER ROUTING_LAYER_ADJUSTMENT UPPER_LAYERS \
  UPPER_LAYER_ADJUSTMENT CONGESTION_ITERATIONS ROUTED_SETUP_MARGIN HOLD_MARGIN SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE

$(GLOBAL_ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_INPUTS) flow/corners.tcl flow/global_route.tcl,\
	  $(call settings,$(GLOBAL_ROUTE_SETTINGS)))

$(GLOBAL_ROUTE_DB): $(GLOBAL_ROUTE_DIR)/inputs.sha
	@echo "global route: $(GLOBAL_ROUTE_DIR)"
	@env RESULTS_DIR=$(GLOBAL_ROUTE_DIR) INPUT_DB=$(CTS_DB) SDC_FILE=$(SDC_FILE) \
	  $(call run_layout,flow/global_route.tcl,$(GLOBAL_ROUTE_DIR)/global_route.log)

# timing of the routed design in each rate mode, on the routes' parasitics,
# one corner a session: setup at the slow corner, hold at the fast one
ROUTED_TIMING = full_slow full_fast reduced_slow reduced_fast

routed_timing: $(foreach run,$(ROUTED_TIMING),$(GLOBAL_ROUTE_DIR)/timing_$(run).rpt)

$(GLOBAL_ROUTE_DIR)/timing_%.sha: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$(GLOBAL_ROUTE_DB) $(SDC_INPUTS) flow/corners.tcl flow/routed_timing.tcl,\
	  $(call settings,$(CORNER_SETTINGS) CLOCK_WIRE_LAYER SE_SCAN_ENABLE_FREE) $*)

$(GLOBAL_ROUTE_DIR)/timing_%.rpt: $(GLOBAL_ROUTE_DIR)/timing_%.sha
	@env INPUT_DB=$(GLOBAL_ROUTE_DB) SDC_FILE=$(SDC_FILE) SE_MODE=$(firstword $(subst _, ,$*)) \
	  TIMING_CORNER=$(lastword $(subst _, ,$*)) REPORT_FILE=$@ \
	  $(call run_layout,flow/routed_timing.tcl,$(GLOBAL_ROUTE_DIR)/timing_$*.log)
	@echo "routed timing $*: $$(head -4 $@ | tr '\n' ' ')"

# detailed routing on the global route's guides
$(ROUTE_DIR)/inputs.sha: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$(GLOBAL_ROUTE_DB) $(SDC_INPUTS) flow/corners.tcl flow/detailed_route.tcl,\
	  $(call settings,$(CORNER_SETTINGS) ROUTE_REPAIR_ROUNDS SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	@echo "detailed route: $(ROUTE_DIR)"
	@env RESULTS_DIR=$(ROUTE_DIR) INPUT_DB=$(GLOBAL_ROUTE_DB) SDC_FILE=$(SDC_FILE) \
	  $(call run_layout,flow/detailed_route.tcl,$(ROUTE_DIR)/detailed_route.log)
	@echo "detailed route: $$(cat $(ROUTE_DIR)/route_drc.rpt 2>/dev/null | grep -c 'violation type') violations left"

# fill and extraction; each threshold has its own fill, since a gap takes the
# implant of the cells beside it
FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export FILL_CELLS

$(FILL_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC_INPUTS) flow/corners.tcl flow/finish.tcl,\
	  $(call settings,$(CORNER_SETTINGS) FILL_CELLS SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE))

$(FILL_DB): $(FILL_DIR)/inputs.sha
	@echo "fill and extraction: $(FILL_DIR)"
	@env RESULTS_DIR=$(FILL_DIR) INPUT_DB=$(ROUTE_DB) SDC_FILE=$(SDC_FILE) TIMING_CORNER=slow \
	  $(call run_layout,flow/finish.tcl,$(FILL_DIR)/finish.log)

# eco on the extracted layout: repair at both corners, incremental routing of
# what changed, fill and extraction again; the final views come from here
ECO_SETTINGS = $(CORNER_SETTINGS) FILL_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN SDC_FILE SE_MODE SE_SCAN_ENABLE_FREE

$(FINAL_DIR)/inputs.sha: $(FILL_DB) FORCE
	$(call stamp,$(FILL_DB) $(FILL_DIR)/$(DESIGN_NAME).spef $(SDC_INPUTS) flow/corners.tcl flow/eco_common.tcl flow/eco.tcl,\
	  $(call settings,$(ECO_SETTINGS)))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	@echo "eco: $(FINAL_DIR)"
	@env RESULTS_DIR=$(FINAL_DIR) INPUT_DB=$(FILL_DB) SPEF_FILE=$(FILL_DIR)/$(DESIGN_NAME).spef SDC_FILE=$(SDC_FILE) \
	  $(call run_layout,flow/eco.tcl,$(FINAL_DIR)/eco.log)
	@grep -h "^eco changes\|^eco: no change" $(FINAL_DIR)/eco.log

# the GDS: the kit's drawn cells merged into the routed DEF; the register file
# has no drawn view and stays an empty cell
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_*

gds: $(FINAL_GDS)

# its rules are those of every final layout (layout_outputs, below)

# extracted timing of the final layout, each rate mode and corner in a session of its own
final_timing: $(foreach run,$(ROUTED_TIMING),$(FINAL_DIR)/timing_$(run).rpt)


# worst paths of one kind in a final layout, each mode and corner in a session of
# its own: $(1) script, $(2) database, $(3) folder, $(4) start of the summary lines
define path_reports
@mkdir -p $(3)
@for run in $(ROUTED_TIMING); do \
  env INPUT_DB=$(2) SPEF_FILE=$(2:.odb=.spef) SDC_FILE=$(SDC_FILE) SE_MODE=$${run%_*} TIMING_CORNER=$${run#*_} \
    $(call run_layout,$(1),$(3)/$$run.log) || { tail -3 $(3)/$$run.log; exit 1; }; \
  grep "^$(4)" $(3)/$$run.log; \
done
endef

# worst register file paths of the final layout
BANK_TIMING_DB ?= $(FINAL_DB)
BANK_TIMING_DIR ?= $(FINAL_DIR)/banks

.PHONY: bank-timing
bank-timing: views
	$(call path_reports,flow/bank_timing.tcl,$(BANK_TIMING_DB),$(BANK_TIMING_DIR),bank )

# pictures of the routed layout: the floorplan, with the banks, the standard
# cells and the pins of each edge, and the wires of m6, the only horizontal
# layer over the banks, where the crossbar wires cross the array, with m7 above
FINAL_PICTURE = $(FINAL_DIR)/$(DESIGN_NAME).png
FINAL_WIRES_PICTURE = $(FINAL_DIR)/$(DESIGN_NAME)_m6_m7.png
FINAL_WIRES_LAYERS = M6 M7

.PHONY: final_wires_picture
final_picture: $(FINAL_PICTURE)
final_wires_picture: $(FINAL_WIRES_PICTURE)

# the GDS, the timing of each mode and corner and the two pictures of a final
# layout: $(1) its folder, $(2) its database, $(3) the GDS, $(4) the picture,
# $(5) the picture of the wires, $(6) the word that the timing lines start with
define layout_outputs
$(1)/gds.sha: $(2) FORCE
	$$(call stamp,$(1)/$$(DESIGN_NAME).def flow/gds.py $$(GDS_FILES),$$(call settings,GDS_ALLOW_EMPTY))

$(3): $(1)/gds.sha
	@env KLAYOUT_TECH=$$(KLAYOUT_TECH) GDS_FILES="$$(GDS_FILES)" GDS_ALLOW_EMPTY="$$(GDS_ALLOW_EMPTY)" \
	  GDS_DEF=$(1)/$$(DESIGN_NAME).def GDS_OUT=$$@ $$(PYTHON_EXE) flow/gds.py > $(1)/gds.log 2>&1 \
	  || { cat $(1)/gds.log; rm -f $$@; exit 1; }
	@grep '^gds:' $(1)/gds.log

$(1)/timing_%.sha: $(2) FORCE
	$$(call stamp,$(2) $$(SDC_INPUTS) flow/corners.tcl flow/routed_timing.tcl,\
	  $$(call settings,$$(CORNER_SETTINGS) CLOCK_WIRE_LAYER SE_SCAN_ENABLE_FREE) $$*)

$(1)/timing_%.rpt: $(1)/timing_%.sha
	@env INPUT_DB=$(2) SPEF_FILE=$(1)/$$(DESIGN_NAME).spef SDC_FILE=$$(SDC_FILE) \
	  SE_MODE=$$(firstword $$(subst _, ,$$*)) TIMING_CORNER=$$(lastword $$(subst _, ,$$*)) REPORT_FILE=$$@ \
	  $$(call run_layout,flow/routed_timing.tcl,$(1)/timing_$$*.log)
	@echo "$(6) timing $$*: $$$$(head -4 $$@ | tr '\n' ' ')"

$(1)/picture.sha: $(2) FORCE
	$$(call stamp,$(1)/$$(DESIGN_NAME).def flow/picture.tcl,)

$(4): $(1)/picture.sha
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/$$(DESIGN_NAME).def PICTURE_PNG=$$@ \
	  PICTURE_LAYERS="" PICTURE_WIDTH=640 \
	  openroad -no_init -no_splash -threads $$(NUM_CORES) -exit flow/picture.tcl > $(1)/picture.log 2>&1

$(1)/wires_picture.sha: $(2) FORCE
	$$(call stamp,$(1)/$$(DESIGN_NAME).def flow/picture.tcl,$$(call settings,FINAL_WIRES_LAYERS))

$(5): $(1)/wires_picture.sha
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/$$(DESIGN_NAME).def PICTURE_PNG=$$@ \
	  PICTURE_LAYERS="$$(FINAL_WIRES_LAYERS)" PICTURE_WIDTH=640 \
	  openroad -no_init -no_splash -threads $$(NUM_CORES) -exit flow/picture.tcl > $(1)/wires_picture.log 2>&1
endef

$(eval $(call layout_outputs,$(FINAL_DIR),$(FINAL_DB),$(FINAL_GDS),$(FINAL_PICTURE),$(FINAL_WIRES_PICTURE),final))

# continuous integration: the flow through global placement, which must time
# every endpoint and match every constraint in each mode as sign-off reads
# them (scan_enable held), keep the macros legal and connect every supply pin
CHECK_MODES = full reduced shift

ci-place: $(GLOBAL_PLACE_DB)
	@for mode in $(CHECK_MODES); do \
	  echo "check: mode $$mode"; \
	  env -u SE_SCAN_ENABLE_FREE SE_MODE=$$mode INPUT_DB=$(GLOBAL_PLACE_DB) SDC_FILE=$(SDC_FILE) \
	    RESULTS_DIR=$(GLOBAL_PLACE_DIR) \
	    $(call run_layout,flow/check_place.tcl,$(GLOBAL_PLACE_DIR)/check_place_$$mode.log) \
	    || { grep "check:" $(GLOBAL_PLACE_DIR)/check_place_$$mode.log; exit 1; }; \
	  $(call check_layout_log,$(GLOBAL_PLACE_DIR),$$mode) || exit 1; \
	done

# the last netlist of that flow against the RTL
ci-equiv: $(FLOORPLAN_DB) $(GLOBAL_PLACE_DB)
	$(call run_equivalence,$(FLOORPLAN_DB),$(GLOBAL_PLACE_DB),$(EQUIV_DIR))

# testbench on the RTL, one run for each test; a run passes only if it says so
BENCH_DIR = $(BUILD)/bench_runs
BENCH_TOP = sheki_se_tb
BENCH_SEED = 1
BENCH_PLUSARGS = +period_ns=1.0
BENCH_RUNS = workload latency multicast distribution priority hotspot headers credits rateswitch \
  reset_core reset_apb_marker registers
BENCH_FILES = model/sheki_se_model_pkg.sv tb/sheki_se_tb.sv rtl/se_pkg.sv \
  $(filter-out rtl/se_pkg.sv,$(RTL_FILES)) macros/fakeregfile_128x64.sv

bench:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call run_bench,$(BENCH_DIR)/files.f,$$run,$(BENCH_DIR)/$$run.log); \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log; then \
	    passed=$$((passed + 1)); echo "bench $$run: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$run: FAIL ($(BENCH_DIR)/$$run.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PDN_DIR) $(GLOBAL_PLACE_DIR) $(PLACE_DIR) $(CTS_DIR) \
	  $(GLOBAL_ROUTE_DIR) $(ROUTE_DIR) $(FILL_DIR) $(FINAL_DIR) $(HANDOFF_DIR) $(EQUIV_DIR) \
	  $(BENCH_DIR)

include protocol/model.mk
include scripts/checks.mk
include scripts/netlist_sims.mk
include scripts/rate_switch.mk
include scripts/mutants.mk
include scripts/eco.mk
include scripts/r13.mk
include scripts/handoff.mk
include scripts/clock_power.mk
