# the simulator on a netlist with the kit's cell models, from X and without
# timing; it exits 1 on $error or $fatal
# $(1): file list, $(2): top, $(3): include folder, $(4): plusargs, $(5): log
define run_netlist_sim
$(SIM_TOOL) sim -f $(1) +incdir+$(3) --top $(2) --seed $(NETLIST_SIM_SEED) -nospecify \
  --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) $(4) > $(5) 2>&1
endef
