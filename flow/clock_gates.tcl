set mux_output ""
foreach inst [$block getInsts] {
  if {[string match *u_test_mux.u_select [$inst getName]]} {
    set mux_output [$inst findITerm Y]
  }
}
if {$mux_output eq ""} {
  error "clock gates: no test mux cell"
}
set mux_net [$mux_output getNet]
lassign [$mux_output getAvgXY] found mux_x mux_y

# root buffer beside the mux output, with every load of the mux
set clock_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkbuf_root]
$clock_root setLocation $mux_x $mux_y
$clock_root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$mux_net getITerms] {
  if {$iterm ne $mux_output} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$clock_root findITerm A] connect $mux_net
[$clock_root findITerm Y] connect $root_net

# the port gates stay on the root net and the other sinks move to an ungated
# top, so that no buffer comes between the root and a gate
set port_gates {}
set ungated_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match $::env(CLOCK_GATE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
    lappend port_gates [$iterm getInst]
  } else {
    lappend ungated_sinks $iterm
  }
}
if {$port_gates eq {}} {
  error "clock gates: no cell matching $::env(CLOCK_GATE_CELLS) on the mux output"
}

# each gate a few microns from the root on the side of its registers, with a
# trunk of its own: repeaters at an even pitch along the north band to above
# the middle of its registers and down to that middle, where the tree builder
# takes over. Left to the builder, the trunks cut across the banks and crowd
# their pin columns, and long single wires time apart once extracted.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set gate_offset [expr {int($::env(CLOCK_GATE_OFFSET) * $dbu)}]
set pitch [expr {$::env(CLOCK_TRUNK_PITCH) * $dbu}]
set trunks {}
set tap_nets {}
foreach gate $port_gates {
  set output [output_of $gate]
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {int($sum_x / [llength $loads])}]
  set middle_y [expr {int($sum_y / [llength $loads])}]
  set side [expr {$middle_x < $mux_x ? -1 : 1}]
  set gate_x [expr {$mux_x + $side * $gate_offset}]
  $gate swapMaster $gate_master
  $gate setLocation $gate_x $mux_y
  $gate setPlacementStatus PLACED

  set across [expr {abs($middle_x - $gate_x)}]
  set length [expr {$across + max(0, $mux_y - $middle_y)}]
  set count [expr {max(1, int(ceil($length / $pitch)))}]
  set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
  foreach load $loads {
    $load disconnect
  }
  set net [$output getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $across} {
      set x [expr {$gate_x + $side * $distance}]
      set y $mux_y
    } else {
      set x $middle_x
      set y [expr {$mux_y - ($distance - $across)}]
    }
    set repeater [odb::dbInst_create $block $trunk_master clkbuf_trunk_${name}_$index]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_trunk_${name}_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend trunks $repeater
  }
  foreach load $loads {
    $load connect $net
  }
  lappend tap_nets $net
  puts [format "clock gates: %s on the root net, %d registers, %d repeaters over %.1f um" [$gate getName] \
    [llength $loads] $count [expr {$length / $dbu}]]
}

# ungated top
set core_top [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkbuf_core]
$core_top setLocation $mux_x $mux_y
$core_top setPlacementStatus PLACED
set core_net [odb::dbNet_create $block clknet_core]
$core_net setSigType CLOCK
foreach iterm $ungated_sinks {
  $iterm disconnect
  $iterm connect $core_net
}
[$core_top findITerm A] connect $root_net
[$core_top findITerm Y] connect $core_net
puts "clock gates: [llength $port_gates] gates and the top of [llength $ungated_sinks] ungated sinks on the root net"

global_connect
detailed_placement

# a tree below each trunk and the top, and one on each source clock's port;
# the builder leaves the root net as it is, and balances none of these trees
# against another
set tree_nets [list [$core_net getName]]
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      lappend tree_nets [get_full_name [get_nets -of_objects $source]]
    }
  }
}
