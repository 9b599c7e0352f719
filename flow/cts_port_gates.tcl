source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree_common.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc is_gate {inst} {
  string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]
}

set sram_clock_pins [hold_sram_clock_pins]

set mux_output ""
foreach inst [$block getInsts] {
  if {[string match *u_test_mux.u_select [$inst getName]]} {
    set mux_output [$inst findITerm Y]
  }
}
if {$mux_output eq ""} {
  error "cts: no test mux cell"
}
lassign [$mux_output getAvgXY] found mux_x mux_y

# each port gate at the middle of its own registers. A port whose farthest
# register lies beyond the reach, half the width plus half the height of the
# registers' box, must be split in the rtl, by a second gate wrapper on the
# same enable, so that synthesis, scan and equivalence see both gates; the
# layout does not clone gates on its own
set port_gates [lmap iterm [loads_of [$mux_output getNet]] {
  expr {[is_gate [$iterm getInst]] ? [$iterm getInst] : [continue]}
}]
if {$port_gates eq {}} {
  error "cts: no cell matching $::env(CLOCK_GATE_CELLS) on the mux output"
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set reach [expr {$::env(CLOCK_GATE_REACH) * $dbu}]
foreach gate $port_gates {
  set loads [loads_of [[output_of $gate] getNet]]
  set xs {}
  set ys {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    if {![[[$load getInst] getMaster] isSequential] || [is_gate [$load getInst]]} {
      error "cts: [$gate getName] drives [[$load getInst] getName], which is not a register"
    }
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height) / 2 > $reach} {
    error [format "cts: the registers of %s span %.1f x %.1f um, a reach of more than %s um" [$gate getName] \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $::env(CLOCK_GATE_REACH)]
  }
  set middle_x [expr {int($sum_x / [llength $loads])}]
  set middle_y [expr {int($sum_y / [llength $loads])}]
  $gate swapMaster $gate_master
  $gate setDoNotTouch 1
  $gate setLocation $middle_x $middle_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s at %.1f %.1f um, the middle of %d registers over %.1f x %.1f um" [$gate getName] \
    [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}] [llength $loads] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}
global_connect
detailed_placement

# one tree from the mux output. The builder builds the tree below each gate
# first and then takes the gate as a sink with that tree's latency, so each
# gate's branch ends where its clock comes that much ahead of the ungated
# registers near it. The gates keep their size, and the leaves may let the
# slew at the registers rise to the leaf slew, so that fewer and smaller
# leaves drive them
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_LEAF_SLEW) -apply_ndr none

# the mux output is an and-or cell of drive 2, which holds the mux path
# within its budget only if the root buffer stands beside it. The builder
# may leave the root farther off; the whole tree hangs below it, so moving it
# beside the mux changes no skew
set root_pins [loads_of [$mux_output getNet]]
if {[llength $root_pins] != 1} {
  error "cts: the mux output drives [llength $root_pins] pins, not the one root buffer"
}
set clock_root [[lindex $root_pins 0] getInst]
lassign [[lindex $root_pins 0] getAvgXY] found root_x root_y
set root_distance [expr {double(abs($root_x - $mux_x) + abs($root_y - $mux_y)) / $dbu}]
if {$root_distance > $::env(CLOCK_ROOT_REACH)} {
  puts [format "cts: root buffer moved from %.1f um off to the mux output" $root_distance]
  $clock_root setLocation $mux_x $mux_y
  detailed_placement
  lassign [[lindex $root_pins 0] getAvgXY] found root_x root_y
  set root_distance [expr {double(abs($root_x - $mux_x) + abs($root_y - $mux_y)) / $dbu}]
}
puts [format "cts: root buffer %.1f um from the mux output" $root_distance]
foreach gate $port_gates {
  $gate setDoNotTouch 0
}
if {$root_distance > $::env(CLOCK_ROOT_REACH)} {
  error "cts: the root buffer stands farther than $::env(CLOCK_ROOT_REACH) um from the mux output"
}

# the ungated tree down from the root buffer, and the buffers between the
# mux output and each gate. A buffer that drives registers is a leaf
set leaf_parents {}
set gate_depths {}
set front [list [list [[output_of $clock_root] getNet] 1]]
while {$front ne {}} {
  set front [lassign $front item]
  lassign $item net depth
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[is_gate $inst]} {
      dict set gate_depths $inst $depth
      continue
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [output_of $inst]
    lappend front [list [$output getNet] [expr {$depth + 1}]]
    foreach sink [loads_of [$output getNet]] {
      if {[[[$sink getInst] getMaster] isSequential] && ![is_gate [$sink getInst]]} {
        lappend leaf_parents [list $net {*}[$inst getLocation]]
        break
      }
    }
  }
}
foreach gate $port_gates {
  if {![dict exists $gate_depths $gate]} {
    error "cts: [$gate getName] is not on the tree from the root buffer"
  }
}

hang_sram_clock_pins $sram_clock_pins $leaf_parents
global_connect
detailed_placement

# propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# clock pins below a net, through buffers but not through gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no driver"
}

proc depth_of {gate mux_net} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne $mux_net} {
    incr depth
    set net [[[driver_of $net] findITerm A] getNet]
  }
  return $depth
}

set ungated_sinks [clock_sinks [$mux_output getNet]]
set branch_sinks [lmap gate $port_gates {clock_sinks [[output_of $gate] getNet]}]

# a gated branch that reaches its registers a step or more before the
# ungated ones gets a delay buffer right below its gate, one a round
set delay_buffers {}
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set ungated_mean [mean_arrival $ungated_sinks]
  set delayed 0
  foreach gate $port_gates sinks $branch_sinks {
    if {$ungated_mean - [mean_arrival $sinks] < $::env(CLOCK_BALANCE_STEP)} {
      continue
    }
    set output [output_of $gate]
    insert_buffer -net [[$output getNet] getName] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
      -buffer_name clkbuf_delay -net_name clknet_delay
    lappend delay_buffers [[lindex [loads_of [$output getNet]] 0] getInst]
    incr delayed
  }
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d ungated sinks at %.1f ps" [llength $ungated_sinks] [mean_arrival $ungated_sinks]]
foreach gate $port_gates sinks $branch_sinks {
  puts [format "cts: %s, %d buffers below the mux output, clock at %.1f ps, %d registers at %.1f ps" \
    [$gate getName] [depth_of $gate [$mux_output getNet]] \
    [get_property [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"] arrival_max_rise] \
    [llength $sinks] [mean_arrival $sinks]]
}
puts "cts: [llength $delay_buffers] delay buffers below the gates"

# no buffer takes delay out of a branch, so one later than the limit stops
# the stage
set ungated_mean [mean_arrival $ungated_sinks]
foreach gate $port_gates sinks $branch_sinks {
  if {[mean_arrival $sinks] - $ungated_mean > $::env(CLOCK_GATE_LATE)} {
    error [format "cts: the registers of %s come %.1f ps after the ungated ones, more than %s ps" [$gate getName] \
      [expr {[mean_arrival $sinks] - $ungated_mean}] $::env(CLOCK_GATE_LATE)]
  }
}

# the gates and delay buffers stay out of repair, whose resizing would undo
# the balance
foreach inst [list {*}$port_gates {*}$delay_buffers] {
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
