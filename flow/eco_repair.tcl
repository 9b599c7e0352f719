source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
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
legalize_changed $block $masters_before

# nets whose pins were added, resized or moved lose their wires and are routed again
set changes [changed_cells $block $masters_before $locations_before]
set added_here [dict get $changes added]
set resized_here [dict get $changes resized]
set removed_here [dict get $changes removed]
set touched [dict get $changes touched]
puts "eco repair: [llength $added_here] cells added, [llength $removed_here] removed,\
  [llength $resized_here] resized, [dict size $touched] nets rewired"

set violations 0
if {[dict size $touched] > 0 || [llength $removed_here] > 0} {
  unroute_nets [dict values $touched]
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
fill_and_extract $results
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

write_results $results
