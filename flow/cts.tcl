source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree_common.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sram_clock_pins [hold_sram_clock_pins]

source [file join [file dirname [info script]] clock_gates.tcl]

# trees below the trunks and the ungated top, with the trunks priced on the
# layer they will be routed on
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lsort -unique $tree_nets] -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr none

# the mux output is an and-or cell of drive 2, which holds the mux path
# within its budget only if the root buffer stands beside it; the gates
# must still hang on the root's own net
set root_pins [lsearch -all -inline -not [[$mux_output getNet] getITerms] $mux_output]
if {[llength $root_pins] != 1} {
  error "cts: the mux output drives [llength $root_pins] pins, not the one root buffer"
}
lassign [[lindex $root_pins 0] getAvgXY] found root_x root_y
set root_distance [expr {double(abs($root_x - $mux_x) + abs($root_y - $mux_y)) / $dbu}]
puts [format "cts: root buffer %.1f um from the mux output" $root_distance]
if {$root_distance > $::env(CLOCK_ROOT_REACH)} {
  error "cts: the root buffer stands farther than $::env(CLOCK_ROOT_REACH) um from the mux output"
}
foreach gate $port_gates {
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    error "cts: [$gate getName] is no longer on the root net"
  }
}

# leaves of the ungated tree, for the register files' own leaf buffers
set leaf_parents {}
set nets [list $core_net]
while {$nets ne {}} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [output_of $inst]
    lappend nets [$output getNet]
    foreach sink [[$output getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isSequential] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
        lappend leaf_parents [list $net {*}[$inst getLocation]]
        break
      }
    }
  }
}

hang_sram_clock_pins $sram_clock_pins $leaf_parents
global_connect
detailed_placement

# propagated clocks for the balance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the trees below the gates are built apart from the ungated one and come out
# earlier; each branch that reaches its sinks a step or more before the latest
# gets a delay buffer right below its gate or top, one a round
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend sinks [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      } else {
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  return $sinks
}

set branch_tops [list $core_top {*}$port_gates]
set branch_sinks [lmap top $branch_tops {clock_sinks [[output_of $top] getNet]}]
set delay_buffers {}
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set means [lmap sinks $branch_sinks {mean_arrival $sinks}]
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}$means]
  }
  set delayed 0
  foreach top $branch_tops mean $means {
    if {$latest - $mean < $::env(CLOCK_BALANCE_STEP)} {
      continue
    }
    set output [output_of $top]
    insert_buffer -net [[$output getNet] getName] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
      -buffer_name clkbuf_delay -net_name clknet_delay
    lappend delay_buffers [[lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0] getInst]
    incr delayed
  }
  if {!$delayed} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
foreach top $branch_tops sinks $branch_sinks {
  puts [format "cts: %s reaches %d sinks at %.1f ps" [$top getName] [llength $sinks] [mean_arrival $sinks]]
}
puts "cts: [llength $delay_buffers] delay buffers below the gates and the ungated top"

# the root, gates, tops and delay buffers stay out of repair, whose resizing
# would undo the balance
foreach inst [list $clock_root {*}$branch_tops {*}$trunks {*}$delay_buffers] {
  $inst setDoNotTouch 1
}

# port delays now count from the mean clock arrival at the port registers
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup at the slow corner, then hold at both with a margin
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
