source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set results $::env(RESULTS_DIR)

proc plain {name} {
  regsub -all {\\(.)} $name {\1}
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the start as it was, for the figures of the last stage
set start [open $results/start_cells.tsv w]
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set instances [plain [$inst getName]] $inst
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  puts $start [join [list [$inst getName] [$master getName] {*}[$inst getLocation]] \t]
}
close $start
set wires_before [wire_signatures $block]

remove_fillers
global_route -start_incremental

# the patch: cells, connections and changed points of the cones
set file [open $::env(ECO_CONES)]
set lines [split [string trim [read $file]] \n]
close $file

set keep_masters {}
set registers {}
set added {}
set touched {}
set created_nets {}
set dropped_nets {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc new_net {name} {
  global block prefix created_nets
  if {[dict exists $created_nets $name]} {
    return [dict get $created_nets $name]
  }
  set base $prefix[string trim [regsub -all {[^A-Za-z0-9_]} $name _] _]
  set unique $base
  for {set count 1} {[$block findNet $unique] ne "NULL"} {incr count} {
    set unique ${base}_$count
  }
  set net [odb::dbNet_create $block $unique]
  dict set created_nets $name $net
  return $net
}

proc instance {name} {
  global instances
  if {![dict exists $instances $name]} {
    error "eco: no instance $name in the database"
  }
  dict get $instances $name
}

# the net in the database that a reference of the patch names
proc reference_net {reference} {
  global block
  lassign $reference kind name pin
  switch -- $kind {
    net {
      return [new_net $name]
    }
    layout {
      foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
          return $net
        }
      }
      error "eco: no net $name in the database"
    }
    output {
      set iterm [[instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "${name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no input port $name"
      }
      # past the port buffer, which alone loads the port's own net
      set net [$bterm getNet]
      while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
          break
        }
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} {
          break
        }
        set net [$output getNet]
      }
      return $net
    }
  }
  error "eco: cannot read reference $reference"
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    dropped_net $old
  }
  $iterm connect $net
  touch $net
}

proc dropped_net {net} {
  global dropped_nets
  dict set dropped_nets [$net getName] $net
}

# new registers first, as scan flops where the scan swap makes them
foreach line $lines {
  if {[lindex $line 0] eq "keep"} {
    set keep_masters [lrange $line 1 end]
  }
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line -> name master clock_pin peers
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    set scan 1
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern $name]} {
        set scan 0
      }
    }
    if {$scan} {
      set master SDFHx${drive}_ASAP7_75t_$vt
    }
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  dict set instances $name $inst
  dict set registers $name [dict create inst $inst clock_pin $clock_pin peers $peers \
    scan [string match SDFH* $master]]
  lappend added $inst
  puts "eco: register $name added as $master"
}

# cone cells, then their connections
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line -> name master
  set base $prefix[string trim [regsub -all {[^A-Za-z0-9_]} $name _] _]
  set unique $base
  for {set count 1} {[$block findInst $unique] ne "NULL"} {incr count} {
    set unique ${base}_$count
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $unique]
  if {$inst eq "NULL"} {
    error "eco: no master $master for $name"
  }
  dict set instances $name $inst
  lappend added $inst
}
foreach line $lines {
  if {[lindex $line 0] ne "connect"} {
    continue
  }
  lassign $line -> name pin
  set iterm [[instance $name] findITerm $pin]
  $iterm connect [reference_net [lrange $line 3 end]]
  touch [$iterm getNet]
}

# the changed points take the cones' outputs
set points 0
foreach line $lines {
  if {[lindex $line 0] ne "point"} {
    continue
  }
  lassign $line -> kind name pin
  set net [reference_net [lrange $line 4 end]]
  incr points
  if {$kind eq "output"} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      touch $old
      dropped_net $old
    }
    $bterm connect $net
    touch $net
  } else {
    attach [[instance $name] findITerm $pin] $net
  }
}

# gates left without loads go, and then those that only they loaded
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set candidates [dict values $dropped_nets]
while {[llength $candidates] > 0} {
  set next {}
  foreach net $candidates {
    if {[loads $net] > 0} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach inst $drivers {
      if {[[$inst getMaster] getName] in $keep_masters || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
      }
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial]} {
          touch $input
          if {![$iterm isOutputSignal]} {
            lappend inputs $input
          }
        }
      }
      lappend removed [$inst getName]
      dict unset instances [plain [$inst getName]]
      odb::dbInst_destroy $inst
      lappend next {*}$inputs
    }
  }
  set candidates $next
}

# nets with nothing left on them
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: $points points rewired, [llength $added] cells added, [llength $removed] cells removed"

# each new cell starts at the centre of the pins that it connects to, placed
# cells first, then the new ones as they find their places
set placed {}
proc pin_centroid {inst} {
  global placed
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $placed $neighbour]} {
        lassign [dict get $placed $neighbour] px py
      } elseif {[$neighbour isPlaced]} {
        lassign [center $neighbour] px py
      } else {
        continue
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set point [pin_centroid $inst]
    if {$point ne {}} {
      dict set placed $inst $point
    }
  }
}
foreach inst $added {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clock from the leaf net of the nearest register on the same clock, scan
# enable and chain from the nearest flop of that clock's chains
set record [open $::env(SCAN_RECORD)]
set record_lines [lrange [split [string trim [read $record]] \n] 1 end]
close $record
set chains {}
set chain_clock {}
set flop_chain {}
foreach row $record_lines {
  lassign [split $row ,] chain clock length position flop inversions
  dict lappend chains $chain $flop
  dict set chain_clock $chain $clock
  dict set flop_chain $flop $chain
}

dict for {name entry} $registers {
  set inst [dict get $entry inst]
  set location [center $inst]
  set donor ""
  set best ""
  foreach peer [dict get $entry peers] {
    if {![dict exists $instances $peer]} {
      continue
    }
    set span [distance $location [center [dict get $instances $peer]]]
    if {$best eq "" || $span < $best} {
      set best $span
      set donor $peer
    }
  }
  if {$donor eq ""} {
    error "eco: no register in the database shares the clock of $name"
  }
  set clock_net [[[dict get $instances $donor] findITerm CLK] getNet]
  [$inst findITerm [dict get $entry clock_pin]] connect $clock_net
  touch $clock_net
  puts "eco: $name clocked from [$clock_net getName], the leaf of $donor"

  if {![dict get $entry scan]} {
    puts "eco: $name stays off the scan chains"
    continue
  }
  set clock ""
  foreach peer [concat [list $donor] [dict get $entry peers]] {
    if {[dict exists $flop_chain $peer]} {
      set clock [dict get $chain_clock [dict get $flop_chain $peer]]
      break
    }
  }
  if {$clock eq ""} {
    error "eco: no register on the clock of $name is on a scan chain"
  }

  # the nearest flop on the shortest chains of that clock, so that the
  # chains stay within one flop of each other, then the side of it that adds
  # the shorter detour
  set shortest ""
  dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] eq $clock && ($shortest eq "" || [llength $flops] < $shortest)} {
      set shortest [llength $flops]
    }
  }
  set nearest ""
  set best ""
  dict for {flop chain} $flop_chain {
    if {[dict get $chain_clock $chain] ne $clock || [llength [dict get $chains $chain]] != $shortest
        || ![dict exists $instances $flop]} {
      continue
    }
    set span [distance $location [center [dict get $instances $flop]]]
    if {$best eq "" || $span < $best} {
      set best $span
      set nearest $flop
    }
  }
  set chain [dict get $flop_chain $nearest]
  set flops [dict get $chains $chain]
  set index [lsearch -exact $flops $nearest]
  set detour {}
  foreach at [list $index [expr {$index + 1}]] {
    set before [expr {$at > 0 ? [center [dict get $instances [lindex $flops [expr {$at - 1}]]]] : ""}]
    set after [expr {$at < [llength $flops] ? [center [dict get $instances [lindex $flops $at]]] : ""}]
    set added_length [expr {($before eq "" ? 0 : [distance $before $location]) + ($after eq "" ? 0 : [distance $location $after])
      - ($before eq "" || $after eq "" ? 0 : [distance $before $after])}]
    lappend detour [list $at $added_length]
  }
  set at [lindex [lsort -integer -index 1 $detour] 0 0]
  if {$at == [llength $flops] && [string match $::env(SCAN_NOT_LAST) $name]} {
    set at $index
  }

  # the flop takes the scan input of the one it goes before, or the scan
  # output port's net at the chain's end
  if {$at < [llength $flops]} {
    set next_si [[dict get $instances [lindex $flops $at]] findITerm SI]
    set scan_net [$next_si getNet]
  } else {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set scan_net [$scan_out getNet]
  }
  [$inst findITerm SI] connect $scan_net
  touch $scan_net
  set output [$inst findITerm QN]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [new_net "${name}_QN"]
    $output connect $output_net
  }
  if {$at < [llength $flops]} {
    $next_si disconnect
    $next_si connect $output_net
  } else {
    $scan_out disconnect
    $scan_out connect $output_net
  }
  touch $output_net
  set neighbour [dict get $instances [expr {$at < [llength $flops] ? [lindex $flops $at] : [lindex $flops end]}]]
  set enable_net [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  touch $enable_net
  dict set chains $chain [linsert $flops $at $name]
  dict set flop_chain $name $chain
  puts "eco: $name joins chain $chain at position [expr {$at + 1}] of [llength [dict get $chains $chain]], beside $nearest"
}

# the stitch record with the new flops; each flop inverts
set record [open $results/scan_chains.csv w]
puts $record "chain,clock,length,position,flop,inversions"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set position 0
  foreach flop $flops {
    incr position
    puts $record [join [list $chain [dict get $chain_clock $chain] [llength $flops] $position $flop $position] ,]
  }
}
close $record

# only the new cells move in legalization
set new_cells {}
foreach inst $added {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new cells and the nets that changed are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $results/congestion.rpt
set violations [route_eco $block $results]

# the nets whose wires changed, the router's neighbours among them, for the
# figures of the last stage
set rerouted [lsort [changed_wires $wires_before [wire_signatures $block]]]
foreach {file_name names} [list added.txt [lmap inst $added { $inst getName }] removed.txt $removed \
    rerouted.txt $rerouted] {
  set file [open $results/$file_name w]
  foreach name $names {
    puts $file $name
  }
  close $file
}
puts "eco edit: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets rewired,\
  [llength $rerouted] nets rerouted, $violations router violations"

check_placement -verbose
write_db $results/$::env(DESIGN_NAME).odb
write_def $results/$::env(DESIGN_NAME).def
write_verilog $results/$::env(DESIGN_NAME).v
