# kit
export PLATFORM_DIR = /opt/orfs/flow/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAME = fakeregfile_128x64
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export MACRO_LIB = $(LIB_DIR)/$(MACRO_NAME).lib

# the register file has a typical view only; scripts/sram_views.py scales it to
# ss and ff by the kit's own corner ratios, into the build folder
MACRO_VIEW_DIR = $(BUILD)/views
export MACRO_LIB_SLOW = $(MACRO_VIEW_DIR)/$(MACRO_NAME)_ss.lib
export MACRO_LIB_FAST = $(MACRO_VIEW_DIR)/$(MACRO_NAME)_ff.lib
MACRO_VIEWS = $(MACRO_LIB_SLOW) $(MACRO_LIB_FAST)

# slow corner, 0.63 V and 100 C
export CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
slow_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
export LAYOUT_VT = LVT RVT SLVT
export SLOW_LIB_FILES = $(call slow_libs,$(LAYOUT_VT)) $(MACRO_LIB_SLOW)

# cells kept out everywhere: the smallest drives, which crowd pin access, and
# DFFHQx4, which has no scan twin
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# synthesis maps to lvt and slvt; it reads rvt only for the clock gates that
# the rtl names, and leaves scan flops and clock gates to the rtl and the layout
export SYNTH_VT = LVT RVT SLVT
export SYNTH_LIB_FILES = $(call slow_libs,$(SYNTH_VT)) $(MACRO_LIB_SLOW)
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF* ICG* *_ASAP7_75t_R

# constraints: the layout times full rate, the hardest mode, and leaves
# scan_enable free so that the shift paths are timed too
export SE_MODE = full
export SE_SCAN_ENABLE_FREE = 1

# floorplan: the core follows the synthesized area unless CORE_SIZE gives
# its width and height in um. The outline is frozen at the one that 53% gave
# at the RTL freeze (die 178.47 x 138.78 um), the specification's die area
export CORE_UTILIZATION = 53
export CORE_WIDTH_TO_HEIGHT = 1.3
export CORE_SIZE = 174.15 134.46
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.08
export MACRO_CHANNEL = 10.0
export MACRO_ROW_GAP = 10.8
export MACRO_PAIR_GAP = 1.728
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export CLOCK_MUX_CELLS = u_clock_mux.*
export CLOCK_MUX_WIDTH = 12.96
export CLOCK_MUX_HEIGHT = 5.4
export CLOCK_PATH_CELLS = u_clock_mux.*.u_cell u_clock_mux.u_test_mux.*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: mux control and reset synchronizer flops stay plain, and no chain
# ends on the first stage of a synchronizer
export SCAN_EXCLUDE = *u_clock_mux.* *u_core_reset.* *reset_sync*
export SCAN_NOT_LAST = *first_stage*

# placement; the repair keeps 50 ps in hand for the clock tree and the routes
export PLACE_DENSITY = 0.65
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export SETUP_MARGIN = 50

# corners behind the clock tree: slow for setup, fast for hold
fast_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))))
export FAST_LIB_FILES = $(call fast_libs,$(LAYOUT_VT)) $(MACRO_LIB_FAST)

# clock tree: slvt buffers, trunks priced on m5; the register files get leaf
# buffers of their own on the register tree
export CLOCK_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_WIRE_LAYER = M5
export CLOCK_MAX_SKEW = 40
export CLOCK_ROOT_REACH = 10
export MACRO_CLOCK_PINS = wclk rclk
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export HOLD_MARGIN = 20

# port clock gates: slvt, on the root net, 4 um from the root on the side of
# their registers, each with a trunk of repeaters 35 um apart; a branch that
# reaches its sinks 7 ps or more before the latest gets a delay buffer below
# its gate, in up to 8 rounds
export CLOCK_GATE_CELLS = ICG*
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_OFFSET = 4
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_PITCH = 35
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_BALANCE_STEP = 7
export CLOCK_BALANCE_ROUNDS = 8

# port clock gates beside their registers: each at the middle of its own
# registers, none of which may lie more than 50 um from it (half the width
# plus half the height of their box, the reach of a square of 50 um), as a
# sink of the one tree. Its leaves may let the clock slew at the registers
# reach 60 ps at ss, about 37 ps at tt, where sign-off allows 60
export CLOCK_GATE_REACH = 50
export CLOCK_LEAF_SLEW = 60

# a gated branch may reach its registers up to 20 ps after the ungated ones at
# this stage, a quarter of the skew limit; a later one stops the stage
export CLOCK_GATE_LATE = 20

# global route: a quarter of each layer kept back for the detailed router's
# pin access and vias, but less on m5 to m7, which alone pass over the
# register files, where there are no pins; a smaller setup margin than before
# the tree, since the wires are known
export ROUTING_LAYER_ADJUSTMENT = 0.25
export UPPER_LAYERS = M5-M7
export UPPER_LAYER_ADJUSTMENT = 0.10
export CONGESTION_ITERATIONS = 50
export ROUTED_SETUP_MARGIN = 20

# detailed route: rounds that reroute the nets of violations left
export ROUTE_REPAIR_ROUNDS = 3

# eco on the extracted layout: what repair must leave in hand at each corner
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
