set failures 0

proc result {name passed text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# targets of the specification
set target_utilization 53.0
set target_aspect 1.3
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_layers {west M4 east M4 north M5}
set scan_chains 16
set most_slvt_pct 28.0

# flow settings
result settings/utilization [expr {$::env(CORE_UTILIZATION) == $target_utilization}] \
  "CORE_UTILIZATION is $::env(CORE_UTILIZATION), target $target_utilization"
result settings/aspect [expr {$::env(CORE_WIDTH_TO_HEIGHT) == $target_aspect}] \
  "CORE_WIDTH_TO_HEIGHT is $::env(CORE_WIDTH_TO_HEIGHT), target $target_aspect"
set routing [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
result settings/routing_layers [expr {[lindex $routing 0] in $signal_layers && [lindex $routing 1] in $signal_layers}] \
  "signals from [lindex $routing 0] to [lindex $routing 1], allowed [lindex $signal_layers 0] to [lindex $signal_layers end]"

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [ord::get_db_core]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

# outline
set aspect [expr {$core_width / $core_height}]
result outline/aspect [expr {abs($aspect - $target_aspect) <= 0.02}] \
  [format "core %.2f x %.2f um, %.3f:1 east-west" $core_width $core_height $aspect]

# instances by kind
set macros {}
set cell_area 0.0
set macro_area 0.0
set scan_flops {}
set plain_flops {}
set async_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASR* $name]} {
    lappend async_flops $inst
  } elseif {[string match DFF* $name]} {
    lappend plain_flops $inst
  }
}

# starting utilization, on the floorplan before scan flops and repair change the cells
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  result utilization [expr {$utilization > $target_utilization - 1.0 && $utilization <= $target_utilization + 0.1}] \
    [format "%.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
} else {
  puts [format "INFO utilization: %.2f%% after scan and placement" $utilization]
}

# macros: two rows of two pairs, MY on the west and R0 on the east of each pair, facing one pin channel
set rows {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set layout_ok [expr {[llength $macros] == 8 && [dict size $rows] == 2}]
result macros/count $layout_ok "[llength $macros] macros in [dict size $rows] rows, expected 8 in 2"
if {$layout_ok} {
  dict for {y row} $rows {
    set ordered [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    set orientations [lmap inst $ordered { $inst getOrient }]
    result macros/orientation/[um $y] [expr {$orientations eq {MY R0 MY R0}}] \
      "west to east [join $orientations { }], expected MY R0 MY R0"
    foreach {west east} $ordered {
      set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      result macros/channel/[$west getName] [expr {abs($channel - $::env(MACRO_CHANNEL)) <= 0.5}] \
        [format "pin channel to [$east getName] %.3f um, setting %.3f" $channel $::env(MACRO_CHANNEL)]
    }
  }
}

# keep-outs: no row and no placed cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
  # global placement may still overlap the halos, which legalization clears, so cells count only once detailed
  if {$::env(CHECK_STAGE) eq "detailed"} {
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
        continue
      }
      lassign [$other getLocation] x y
      set x [expr {$x + [[$other getMaster] getWidth] / 2}]
      set y [expr {$y + [[$other getMaster] getHeight] / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        lappend intruders "[$other getName] at [$inst getName]"
      }
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] rows or cells within $::env(MACRO_HALO) um of a macro [lrange $intruders 0 4]"

# threshold voltage mix of the logic, once repair has sized it; taps, fill
# and decaps are not logic
if {$::env(CHECK_STAGE) eq "detailed"} {
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
    }
  }
  set slvt_pct [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
  puts [format "FIGURE slvt_pct %.2f" $slvt_pct]
  result cells/slvt_share [expr {$logic_cells > 0 && $slvt_pct <= $most_slvt_pct}] \
    [format "%d of %d logic cells SLVT, %.1f%%, at most %.0f%%" $slvt_cells $logic_cells $slvt_pct $most_slvt_pct]
}

# pins: ingress on the west edge and egress on the east edge on M4, the rest on the north edge on M5
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match ingress* $name]} {
    set side west
  } elseif {[string match egress* $name]} {
    set side east
  } else {
    set side north
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set at [dict get {west xMin east xMax north yMax} $side]
      set edge [$die $at]
      set touches [expr {[$box $at] == $edge}]
      if {$layer ne [dict get $pin_layers $side] || !$touches} {
        lappend misplaced "$name on $layer"
      }
    }
  }
}
result pins [expr {$pin_count > 0 && [llength $misplaced] == 0}] \
  "[llength $misplaced] of $pin_count pin shapes off their side or layer [lrange $misplaced 0 4]"

# supply pins only on M9, where the chip feeds the block
set supply_shapes {}
set supply_off {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_shapes [$bterm getName]
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend supply_off "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$::env(CHECK_STAGE) ne "floorplan"} {
  result supply_pins [expr {[llength $supply_shapes] > 0 && [llength $supply_off] == 0}] \
    "[llength $supply_shapes] supply pin shapes on [join [lsort -unique $supply_shapes] { and }], [llength $supply_off] off M9 [lrange $supply_off 0 4]"
}

# signal wires only on M1 to M7
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [string match M* [$layer getName]] && [$layer getName] ni $signal_layers} {
      lappend high_wires "[$net getName] on [$layer getName]"
      break
    }
  }
}
result signal_layers [expr {[llength $high_wires] == 0}] "[llength $high_wires] signal nets above M7 [lrange $high_wires 0 4]"

# scan chains, once stitched: each from scan_in[i] through scan flops to scan_out[i]; port, repair and hold buffers
# may stand between the links
proc chain_step {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port {}]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          return [list flop $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [list none {}]
}

if {$::env(CHECK_STAGE) ne "floorplan"} {
  set on_chains 0
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      lassign [chain_step $net "scan_out\[$chain\]"] kind flop
      if {$kind eq "port"} {
        set ended 1
        break
      }
      if {$kind ne "flop"} {
        break
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} {
      lappend broken $chain
    }
    lappend lengths $length
    incr on_chains $length
  }
  result scan/chains [expr {[llength $broken] == 0}] \
    "[expr {$scan_chains - [llength $broken]}] of $scan_chains chains run from scan_in to scan_out, lengths $lengths"
  # flops with an asynchronous clear (clock mux control, reset synchronizers) have no scan twin and stay out
  result scan/coverage [expr {[llength $scan_flops] > 0 && $on_chains == [llength $scan_flops] && [llength $plain_flops] == 0}] \
    "$on_chains of [llength $scan_flops] scan flops on a chain, [llength $plain_flops] plain flops left, [llength $async_flops] asynchronous flops left out"
  set core_lengths [lrange $lengths 0 end-1]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  result scan/balance [expr {$longest - $shortest <= 1}] "clk_core chains hold $shortest to $longest flops"
}

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
