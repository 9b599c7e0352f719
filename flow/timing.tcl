source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 6 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
