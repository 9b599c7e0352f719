proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no output"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the tree builder would give the register files a macro tree of their own,
# clocked well before the flops, so their clock pins leave the net while the
# tree is built and join the register tree next to them afterwards
proc hold_sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
        lappend pins $iterm
        $iterm disconnect
      }
    }
  }
  puts "cts: [llength $pins] register file clock pins held off the tree"
  return $pins
}

# each register file gets a leaf buffer of its own beside its clock pins,
# driven from the net that feeds the nearest leaf of the ungated tree, so that
# it is clocked with the flops around it; its two pins would be too much load
# for a leaf that already drives flops, and a leaf below a port gate would
# stop the bank whenever that port is idle. $leaf_parents: {net x y} each
proc hang_sram_clock_pins {sram_clock_pins leaf_parents} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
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
}
