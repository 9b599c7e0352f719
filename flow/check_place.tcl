source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)

# the constraints as read in one mode, and the endpoints they leave untimed,
# for the log check
set mode $::env(SE_MODE)
utl::teeFileBegin $::env(RESULTS_DIR)/sdc_read_$mode.log
read_sdc $::env(SDC_FILE)
utl::teeFileEnd
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $::env(RESULTS_DIR)/check_setup_$mode.log

set block [ord::get_db_block]
set faults {}

# macros: placed and fixed, inside the core, on the grid, apart from each other
set core [ord::get_db_core]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
}
if {[llength $macros] != 8} {
  lappend faults "[llength $macros] macros, expected 8"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "check: [llength $faults] faults in the placed design"
}
puts "check: macros and supplies pass"
