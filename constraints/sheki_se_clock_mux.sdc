# times in ps
# set before each read: ::se_instance (the instance's path, empty for the
# block alone) and ::se_mode (full, reduced or shift); under an instance also
# ::se_pll_fast, ::se_pll_slow and ::se_scan_source (where the chip's clocks
# start). Each read leaves the name of the instance's clk_core in ::se_clock

if {![info exists ::se_instance]} {
  set ::se_instance ""
}
if {![info exists ::se_mode] || $::se_mode ni {full reduced shift}} {
  error "sheki_se clock mux: set ::se_mode to full, reduced or shift"
}
set ::se_clock [expr {$::se_instance eq "" ? "clk_core" : "clk_core_[string map {/ _} $::se_instance]"}]
foreach {name port} {se_pll_fast clk_fast se_pll_slow clk_slow se_scan_source scan_clk} {
  if {![info exists ::$name]} {
    if {$::se_instance ne ""} {
      error "sheki_se clock mux: set ::$name to the chip's source of $port"
    }
    set ::$name $port
  }
}

# a port of the block, or the instance's pin of that name
proc ::se_mux_port {name} {
  if {$::se_instance eq ""} {
    return [get_ports $name]
  }
  return [get_pins $::se_instance/$name]
}

# cells and pins inside the block
proc ::se_mux_pins {patterns} {
  set prefix [expr {$::se_instance eq "" ? "" : "$::se_instance/"}]
  return [get_pins [lmap pattern $patterns { string cat $prefix $pattern }]]
}

proc ::se_mux_cells {patterns} {
  set prefix [expr {$::se_instance eq "" ? "" : "$::se_instance/"}]
  return [get_cells [lmap pattern $patterns { string cat $prefix $pattern }]]
}

proc ::se_mux_source {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# pll clocks, shared by every instance
if {![llength [get_clocks -quiet clk_fast]]} {
  create_clock -name clk_fast -period 1000 [::se_mux_source $::se_pll_fast]
}
if {![llength [get_clocks -quiet clk_slow]]} {
  create_clock -name clk_slow -period 1333.3 [::se_mux_source $::se_pll_slow]
}

# clk_core at the mux output, from the source that the mode selects; the one
# generated clock on this pin stops the other sources there
switch $::se_mode {
  full {
    set master clk_fast
    set master_source $::se_pll_fast
    set test_value 0
  }
  reduced {
    set master clk_slow
    set master_source $::se_pll_slow
    set test_value 0
  }
  shift {
    if {![llength [get_clocks -quiet scan_clk]]} {
      create_clock -name scan_clk -period 10000 [::se_mux_source $::se_scan_source]
    }
    set master scan_clk
    set master_source $::se_scan_source
    set test_value 1
  }
}
create_generated_clock -name $::se_clock -source [::se_mux_source $master_source] -master_clock $master \
  -divide_by 1 [::se_mux_pins u_clock_mux.u_test_mux.u_select/Y]
set_propagated_clock [get_clocks $::se_clock]

# test_mode picks scan_clk at the final mux and holds the reset synchronizers
# released; scan_enable shifts the chains and holds the banks idle. Both are
# static in each mode
set_case_analysis $test_value [::se_mux_port test_mode]
set_case_analysis $test_value [::se_mux_port scan_enable]

# crossings: each is bounded by one full-rate period from clock pin to data
# pin, and its hold check is dropped because the two sides have no fixed phase

# the latched rate (clk_core) and each side's enable (clk_fast, clk_slow)
# reach the other sides only through two-flop synchronizers, and the rate
# changes only while the element is drained
set mux_synchronizers [::se_mux_pins {u_clock_mux.u_fast_sync.first_stage*/D u_clock_mux.u_slow_sync.first_stage*/D
  u_clock_mux.u_rate_sync.first_stage*/D}]
set_max_delay 1000 -ignore_clock_latency -to $mux_synchronizers
set_false_path -hold -to $mux_synchronizers

# apb bridge: the request and acknowledge levels of the four-phase handshake
# pass between apb_clk and clk_core through two-flop synchronizers
set handshake_synchronizers [::se_mux_pins {u_registers.u_request_sync.first_stage*/D
  u_registers.u_acknowledge_sync.first_stage*/D}]
set_max_delay 1000 -ignore_clock_latency -to $handshake_synchronizers
set_false_path -hold -to $handshake_synchronizers

# apb bridge: the apb master holds the request fields from the request until
# the acknowledge returns, and clk_core loads them only after the synchronized
# request is seen, two edges after they settle
set request_fields [::se_mux_cells {u_registers.request_address* u_registers.request_write*
  u_registers.request_data* u_registers.request_strobe_full*}]
set access_fields [::se_mux_cells {u_registers.access_address* u_registers.access_write* u_registers.access_data*
  u_registers.access_strobe_full*}]
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to $access_fields
set_false_path -hold -from $request_fields -to $access_fields

# apb bridge: the core holds the response from the acknowledge until the
# request falls, and apb_clk loads it only after the synchronized acknowledge
set response_fields [::se_mux_cells {u_registers.response_data* u_registers.response_error*}]
set apb_response [::se_mux_cells {u_registers.apb_prdata* u_registers.apb_pslverr*}]
set_max_delay 1000 -ignore_clock_latency -from $response_fields -to $apb_response
set_false_path -hold -from $response_fields -to $apb_response

# core reset into apb_clk: the synchronized core reset clears the apb_clk
# synchronizer that tells the slave the core is in reset, asserted at once and
# released on two apb_clk edges
set core_reset [::se_mux_cells u_core_reset.second_stage*]
set core_running [::se_mux_cells {u_registers.u_core_running.first_stage* u_registers.u_core_running.second_stage*}]
set_max_delay 1000 -ignore_clock_latency -from $core_reset -to $core_running
set_false_path -hold -from $core_reset -to $core_running

# both reset pins are asynchronous and reach only reset synchronizers, which
# release on two edges of their own clock, those of the mux through an OR of
# the two pins; the mux control flops are cleared by those synchronizers
set reset_pins [list [::se_mux_port core_reset_n] [::se_mux_port apb_reset_n]]
set_max_delay 1000 -ignore_clock_latency -through $reset_pins
set_false_path -hold -through $reset_pins
