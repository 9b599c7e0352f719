source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1

source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
