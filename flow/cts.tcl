source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# the tree builder would give the register files a macro tree of their own,
# clocked well before the flops, so their clock pins leave the net while the
# tree is built and join the register tree next to them afterwards
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] register file clock pins held off the tree"

# clock tree through the mux, with the trunks priced on the layer they will
# be routed on
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr none

# the mux output is an and-or cell of drive 2, which holds the mux path
# within its budget only if the root buffer stands beside it
foreach inst [$block getInsts] {
  if {[string match *u_test_mux.u_select [$inst getName]]} {
    set mux_output [$inst findITerm Y]
  }
}
set root_pins [lsearch -all -inline -not [[$mux_output getNet] getITerms] $mux_output]
if {[llength $root_pins] != 1} {
  error "cts: the mux output drives [llength $root_pins] pins, not the one root buffer"
}
lassign [$mux_output getAvgXY] found mux_x mux_y
lassign [[lindex $root_pins 0] getAvgXY] found root_x root_y
set root_distance [expr {double(abs($root_x - $mux_x) + abs($root_y - $mux_y)) / [$block getDbUnitsPerMicron]}]
puts [format "cts: root buffer %.1f um from the mux output" $root_distance]
if {$root_distance > $::env(CLOCK_ROOT_REACH)} {
  error "cts: the root buffer stands farther than $::env(CLOCK_ROOT_REACH) um from the mux output"
}

# each register file gets a leaf buffer of its own beside its clock pins,
# driven from the net that feeds the nearest leaf of the register tree, so
# that it is clocked with the flops around it; its two pins would be too
# much load for a leaf that already drives flops
set leaf_parents {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CLOCK_BUFFERS)} {
    continue
  }
  set output [$inst findITerm Y]
  foreach load [[$output getNet] getITerms] {
    if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getSigType] eq "CLOCK"} {
      lappend leaf_parents [list [[$inst findITerm A] getNet] {*}[$inst getLocation]]
      break
    }
  }
}

set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
foreach sram [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]] {
  set pins [lmap iterm $sram_clock_pins {expr {[$iterm getInst] eq $sram ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set parent ""
  set parent_distance 0
  foreach leaf $leaf_parents {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$parent eq "" || $distance < $parent_distance} {
      set parent $net
      set parent_distance $distance
    }
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_${name}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "cts: %s clocked from %s, %.1f um from a leaf" [$sram getName] [$parent getName] \
    [expr {double($parent_distance) / $dbu}]]
}
global_connect
detailed_placement

# port delays now count from the mean clock arrival at the port registers
set ::clock_tree_built 1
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
