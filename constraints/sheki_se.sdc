# times in ps, loads in fF

set mode full
if {[info exists ::env(SE_MODE)]} {
  set mode $::env(SE_MODE)
}

switch $mode {
  full {
    set core_source clk_fast
    set core_period 1000
    set setup_uncertainty 30
    set test_value 0
  }
  reduced {
    set core_source clk_slow
    set core_period 1333.3
    set setup_uncertainty 40
    set test_value 0
  }
  shift {
    set core_source scan_clk
    set core_period 10000
    set setup_uncertainty 40
    set test_value 1
  }
  default {
    error "SE_MODE must be full, reduced or shift, not $mode"
  }
}

# the layout flow leaves scan_enable free so that shift paths get hold repair; sign-off sessions, which name their
# mode in SIGNOFF_MODE, always hold it even where they inherit the flow's environment
set scan_enable_free [expr {[info exists ::env(SE_SCAN_ENABLE_FREE)] && $::env(SE_SCAN_ENABLE_FREE)}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set scan_enable_free 0
}

# source clocks
create_clock -name clk_fast -period 1000 [get_ports clk_fast]
create_clock -name clk_slow -period 1333.3 [get_ports clk_slow]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# clk_core at the clock mux output
# the one generated clock on this pin stops the other sources there, so each mode times only its own
set mux_output [get_pins *u_test_mux.u_select/Y]
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -divide_by 1 $mux_output

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode selects scan_clk at the clock mux and holds every reset synchronizer released; it is static in each mode
set_case_analysis $test_value [get_ports test_mode]

# scan_enable is static in each mode: low in both rate modes, high in shift
if {!$scan_enable_free} {
  set_case_analysis $test_value [get_ports scan_enable]
}

# variation; the register file's slow and fast views are the typical one scaled by the kit's corner ratios, and take
# the same derate as the cells
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_fast clk_slow apb_clk scan_clk}]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival apb_clk]

# west edge: ingress data, valid and slot marker in, credit return out
set west_inputs [get_ports -filter "direction == input" ingress*]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports ingress*_credit]
set_output_delay {*}$core_clock -min 0 [get_ports ingress*_credit]

# east edge: egress data and valid out, downstream credits in
set east_outputs [get_ports -filter "direction == output" egress*]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports egress*_credit]
set_input_delay {*}$core_clock -min 0 [get_ports egress*_credit]

# north edge: apb
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# north edge: scan data, chains 0 to 14 on clk_core and chain 15 on apb_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# crossings
# each is bounded by one full-rate period from clock pin to data pin, and its hold check is dropped because the
# two sides have no fixed phase

# clock mux: the rate select and each side's enable reach the other sides only through two-flop synchronizers
set mux_synchronizers [get_pins {*u_fast_sync.first_stage*/D *u_slow_sync.first_stage*/D *u_rate_sync.first_stage*/D}]
set_max_delay 1000 -ignore_clock_latency -to $mux_synchronizers
set_false_path -hold -to $mux_synchronizers

# apb bridge: request and acknowledge levels of the four-phase handshake pass through two-flop synchronizers
set handshake_synchronizers [get_pins {*u_registers.u_request_sync.first_stage*/D *u_registers.u_acknowledge_sync.first_stage*/D}]
set_max_delay 1000 -ignore_clock_latency -to $handshake_synchronizers
set_false_path -hold -to $handshake_synchronizers

# apb bridge: the request fields are held from the request until the acknowledge returns, and clk_core loads them
# only after the synchronized request is seen
set request_fields [get_cells {*u_registers.request_address* *u_registers.request_write* *u_registers.request_data* *u_registers.request_strobe_full*}]
set access_fields [get_cells {*u_registers.access_address* *u_registers.access_write* *u_registers.access_data* *u_registers.access_strobe_full*}]
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to $access_fields
set_false_path -hold -from $request_fields -to $access_fields

# apb bridge: the response is held from the acknowledge until the request falls, and apb_clk loads it only after the
# synchronized acknowledge is seen
set response_fields [get_cells {*u_registers.response_data* *u_registers.response_error*}]
set apb_response [get_cells {*u_registers.apb_prdata* *u_registers.apb_pslverr*}]
set_max_delay 1000 -ignore_clock_latency -from $response_fields -to $apb_response
set_false_path -hold -from $response_fields -to $apb_response

# apb bridge: the synchronized core reset clears the apb_clk synchronizer that tells the slave the core is in reset,
# which releases on two apb_clk edges
set core_reset [get_cells *u_core_reset.second_stage*]
set core_running [get_cells {*u_registers.u_core_running.first_stage* *u_registers.u_core_running.second_stage*}]
set_max_delay 1000 -ignore_clock_latency -from $core_reset -to $core_running
set_false_path -hold -from $core_reset -to $core_running

# resets: both pins are asynchronous and reach only reset synchronizers, which release on two edges of their own clock,
# those of the clock mux through an OR of the two pins
set reset_ports [get_ports {core_reset_n apb_reset_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# static inputs: where scan_enable is left free it still changes only between shift and capture, with scan_clk held
if {$scan_enable_free} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_enable]
  set_false_path -hold -from [get_ports scan_enable]
}
