source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# extracted wires once routed, the global routes' estimate before
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -global_routing
}

set report $::env(REPORT_FILE)
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_latency >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 40 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 4 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 4 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
