source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# the kit has one extraction rule set, so each corner reads the same parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

eco_report before
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# fill comes out first, so that repair and legalization see the free sites
remove_fillers
set masters_before [cell_masters $block]
set locations_before [cell_locations $block]
global_route -start_incremental

# slew, capacitance and fanout first, then setup at ss and hold at ff
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# only new and resized cells move in legalization
legalize_changed $block $masters_before

# nets whose pins were added, resized or moved lose their wires and are routed again
set changes [changed_cells $block $masters_before $locations_before]
set added [llength [dict get $changes added]]
set removed [llength [dict get $changes removed]]
set resized [llength [dict get $changes resized]]
set moved [llength [dict get $changes moved]]
set touched [dict get $changes touched]
puts "eco changes: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $touched] nets rerouted"

if {$added + $removed + $resized + $moved == 0} {
  puts "eco: no change, the routed layout stands as it is"
} else {
  unroute_nets [dict values $touched]
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
    -verbose 1
}

# fill, connect and extract again
fill_and_extract $::env(RESULTS_DIR)
eco_report after
report_design_area

write_results $::env(RESULTS_DIR)
