source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# routes, with capacity kept back for the detailed router's vias and pin access
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_LAYERS) $::env(UPPER_LAYER_ADJUSTMENT)
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

# repair on the routed wires, then route what the repair touched
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_design_area
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_guides $::env(RESULTS_DIR)/$::env(DESIGN_NAME).guide
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
