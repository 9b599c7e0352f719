# tool names and command lines; the rest of the build speaks of synthesis,
# layout, simulation and equivalence only

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL = poppy

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium

# synthesis reads its settings from the environment
# $(1): output folder, $(2): log
define run_synthesis
env SYNTH_DIR=$(1) THREADS=$(NUM_CORES) DESIGN=$(DESIGN_NAME) \
	  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	  SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(2) 2>&1
endef

# one layout stage: $(1) script, $(2) log
define run_layout
$(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(2) $(1) > /dev/null
endef

# reading the layout tool's own messages
# $(1): folder, $(2): mode
define check_layout_log
tools/check_layout_log.sh $(1)/sdc_read_$(2).log $(1)/check_setup_$(2).log
endef

# the layout database's netlist against $(1)/synthesized.v, already written,
# and the RTL: $(1): folder, $(2): layout database, $(3): synthesis stages,
# $(4): RTL files, $(5): include folders
define equivalence_with_layout
@env INPUT_DB=$(2) NETLIST_OUT=$(1)/layout.v \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(1)/layout.log tools/equiv_netlist.tcl > /dev/null
@env RTL_FILES="$(4)" RTL_INCLUDE="$(5)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
  tools/equiv.sh $(1) $(1)/synthesized.v $(1)/layout.v $(3) > $(1)/equiv.log 2>&1 \
  || { grep Verdict $(1)/equiv.log; exit 1; }
@grep Verdict $(1)/equiv.log
endef

# equivalence of a layout database's netlist with the RTL, through the
# synthesized netlist as the floorplan holds it
# $(1): floorplan database, $(2): layout database, $(3): folder
define run_equivalence
@mkdir -p $(3)
@env INPUT_DB=$(1) NETLIST_OUT=$(3)/synthesized.v \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(3)/synthesized.log tools/equiv_netlist.tcl > /dev/null
$(call equivalence_with_layout,$(3),$(2),$(SYNTH_DIR)/stages,$(RTL_FILES),$(RTL_INCLUDE))
endef

# one run of the testbench: $(1) file list, $(2) run name, $(3) log
define run_bench
$(SIM_TOOL) sim -f $(1) -y macros/asap7 +libext+.sv --top $(BENCH_TOP) --seed $(BENCH_SEED) \
  --threads $(NUM_CORES) --build-threads $(NUM_CORES) --cache $(BENCH_DIR)/cache +test=$(2) $(BENCH_PLUSARGS) > $(3) 2>&1
endef
