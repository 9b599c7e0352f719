# the simulator on the rate switch top; it exits 1 on $error

# the RTL, as the testbench runs it
# $(1): file list, $(2): defines, $(3): plusargs, $(4): log
define run_rate_switch_rtl
$(SIM_TOOL) sim -f $(1) -y macros/asap7 +libext+.sv $(addprefix +define+,$(2)) --top $(RATE_SWITCH_TOP) \
  --seed $(BENCH_SEED) --threads $(RATE_SWITCH_THREADS) --build-threads $(RATE_SWITCH_THREADS) \
  --cache $(RATE_SWITCH_DIR)/cache +test=rateswitch $(BENCH_PLUSARGS) $(3) > $(4) 2>&1
endef

# a netlist with the kit's cell models as libraries and without timing, from
# X (start x) or with every kit flop and latch at a seeded random value
# (start random)
# $(1): file list, $(2): cell models, $(3): start, $(4): plusargs, $(5): log
define run_rate_switch_netlist
$(SIM_TOOL) sim -f $(1) $(addprefix -v ,$(2)) +define+RATE_SWITCH_NETLIST --timescale 1ps/1ps -nospecify \
  $$([ $(3) = random ] && echo -initreg random:$(RATE_SWITCH_START_SEED)) --top $(RATE_SWITCH_TOP) \
  --seed $(BENCH_SEED) --threads $(RATE_SWITCH_THREADS) --build-threads $(RATE_SWITCH_THREADS) \
  --cache $(RATE_SWITCH_DIR)/netlist_cache +test=rateswitch $(BENCH_PLUSARGS) $(4) > $(5) 2>&1
endef
