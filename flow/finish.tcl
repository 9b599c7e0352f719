source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# fill the rows after routing; fill cells have no signal pins, so the wires
# stay as they are, and the decaps among them steady the rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# extracted timing of the routed block at the slow corner, full rate, for the
# stage's own report; sign-off extracts and times every mode and corner itself
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_power.v
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
