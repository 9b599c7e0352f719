# procedures that the timing ECO stage (eco.tcl) and the repair of the
# functional ECO (eco_repair.tcl) share

proc eco_report {stage} {
  puts "eco $stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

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

# legalize with every placed cell locked whose master is the one it had
# before, so that only new and resized cells move
proc legalize_changed {block masters_before} {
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
}

# cells added, resized, moved and removed since the masters and locations
# given, and the signal nets that touch the first three (name to net)
proc changed_cells {block masters_before locations_before} {
  set masters_after [cell_masters $block]
  set locations_after [cell_locations $block]
  set changes [dict create added {} resized {} moved {} removed {} touched {}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      dict lappend changes added $name
    } elseif {[dict get $masters_before $name] ne [dict get $masters_after $name]} {
      dict lappend changes resized $name
    } elseif {[dict get $locations_before $name] ne [dict get $locations_after $name]} {
      dict lappend changes moved $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict set changes touched $touched
  dict set changes removed [lmap name [dict keys $masters_before] {
    expr {[dict exists $masters_after $name] ? [continue] : $name}
  }]
  return $changes
}

# the touched nets lose their wires, so that routing lays them again
proc unroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# fill, connect, extract and read the parasitics back at both corners
proc fill_and_extract {results} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/$::env(DESIGN_NAME).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$::env(DESIGN_NAME).spef
  }
}

proc write_results {results} {
  write_db $results/$::env(DESIGN_NAME).odb
  write_def $results/$::env(DESIGN_NAME).def
  write_verilog $results/$::env(DESIGN_NAME).v
  write_verilog -include_pwr_gnd $results/$::env(DESIGN_NAME)_power.v
}
