source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

proc eco_report {stage} {
  puts "eco $stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_report before
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# fill comes out first, so that repair and legalization see the free sites
remove_fillers

# repair reaches only the cells that the edit added and the nets that touch
# them; every other cell and net is held, and the cells held before keep
# their own setting afterwards
set added [read_names $::env(ECO_ADDED)]
set reach {}
set reach_nets {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  dict set reach $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set reach_nets [$net getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $reach [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $reach_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: repair reaches [dict size $reach] cells and [dict size $reach_nets] nets"

proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc cell_locations {block} {
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  return $locations
}

set masters_before [cell_masters $block]
set locations_before [cell_locations $block]
set wires_before [wire_signatures $block]
global_route -start_incremental

# slew, capacitance and fanout first, then setup at ss and hold at ff. New
# loads on held nets can slow paths that the eco did not change, so repair
# aims at the start's own worst slack where that is above the margin: the eco
# then leaves no path worse than the 1.0 layout had. Cell moves would shift
# held cells and the clock tree, and the padding of ends that meet hold
# narrowly would reach far past the change, so both stay off
proc start_slack {path kind} {
  set file [open $path]
  set found [regexp "worst slack $kind (\\S+)" [read $file] -> slack]
  close $file
  if {!$found} {
    error "eco: no worst $kind slack in $path"
  }
  return $slack
}
set setup_margin [expr {max($::env(ECO_SETUP_MARGIN), [start_slack $::env(ECO_START_SETUP_REPORT) max])}]
set hold_margin [expr {max($::env(ECO_HOLD_MARGIN), [start_slack $::env(ECO_START_HOLD_REPORT) min])}]
puts "eco: repair aims at $setup_margin ps of setup slack and $hold_margin ps of hold slack"
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# only new and resized cells move in legalization
set masters_after [cell_masters $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [dict get $masters_after $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins were added, resized or moved lose their wires and are routed again
set added_here {}
set resized_here {}
set touched {}
set locations_after [cell_locations $block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added_here $name
  } elseif {[dict get $masters_before $name] ne [dict get $masters_after $name]} {
    lappend resized_here $name
  } elseif {[dict get $locations_before $name] eq [dict get $locations_after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed_here [lmap name [dict keys $masters_before] {
  expr {[dict exists $masters_after $name] ? [continue] : $name}
}]
puts "eco repair: [llength $added_here] cells added, [llength $removed_here] removed,\
  [llength $resized_here] resized, [dict size $touched] nets rewired"

set violations 0
if {[dict size $touched] > 0 || [llength $removed_here] > 0} {
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $results/congestion.rpt
  set violations [route_eco $block $results]
} else {
  global_route -end_incremental
  puts "eco repair: no change, the routed layout stands as it is"
  set report [open $::env(ECO_ROUTE_DRC)]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
set rerouted_here [changed_wires $wires_before [wire_signatures $block]]

# fill, connect and extract again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$::env(DESIGN_NAME).spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$::env(DESIGN_NAME).spef
}
eco_report after
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_design_area

# the whole eco against the start: cells by name, master and place, fill aside
set start {}
foreach line [read_names $::env(ECO_START_CELLS)] {
  lassign [split $line \t] name master x y
  dict set start $name [list $master $x $y]
}
set figures [dict create added 0 removed 0 resized 0 moved 0]
set present {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    dict incr figures added
    continue
  }
  lassign [dict get $start $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict incr figures resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr figures moved
  }
}
set removed_names {}
dict for {name entry} $start {
  if {![dict exists $present $name]} {
    lappend removed_names $name
  }
}
dict set figures removed [llength $removed_names]
set rerouted [lsort -unique [concat [read_names $::env(ECO_REROUTED)] $rerouted_here]]
set file [open $results/removed.txt w]
puts $file [join $removed_names \n]
close $file
set file [open $results/figures.txt w]
foreach {name value} [list cells_added [dict get $figures added] cells_removed [dict get $figures removed] \
    cells_resized [dict get $figures resized] cells_moved [dict get $figures moved] \
    nets_rerouted [llength $rerouted] router_violations $violations] {
  puts $file "$name $value"
}
close $file
puts "eco figures: [dict get $figures added] cells added, [dict get $figures removed] removed,\
  [dict get $figures resized] resized, [dict get $figures moved] moved, [llength $rerouted] nets rerouted,\
  $violations router violations"

write_db $results/$::env(DESIGN_NAME).odb
write_def $results/$::env(DESIGN_NAME).def
write_verilog $results/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $results/$::env(DESIGN_NAME)_power.v
