# ports by data flow: ingress on the west edge and egress on the east edge, in
# port order from north to south on m4; apb, clocks, resets, test and scan on
# the north edge on m5, with the clock pins in the middle above the clock mux

proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq {}} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# spread the pins evenly along one stretch of an edge, in the order given
proc place_along {names layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set core [ord::get_db_core]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set west [ports ingress_slot]
set east {}
for {set port 0} {$port < 8} {incr port} {
  lappend west {*}[ports ingress${port}_data* ingress${port}_valid ingress${port}_credit]
  lappend east {*}[ports egress${port}_data* egress${port}_valid egress${port}_credit]
}
place_along [lreverse $west] M4 west $core_bottom $core_top
place_along [lreverse $east] M4 east $core_bottom $core_top

# north edge: apb and the clock pins in the middle, read from west to east;
# the clock pins are spaced wider
set north_pitch 0.48
set clock_pitch 1.92
set clock_pins [ports core_reset_n clk_fast test_mode clk_slow scan_clk]
set west_of_clocks [ports {scan_in\[15\]} {scan_out\[15\]} apb_paddr* apb_psel apb_penable apb_pwrite \
  apb_pwdata* apb_pstrb* apb_pprot* apb_clk apb_reset_n]
set east_of_clocks [ports scan_enable apb_prdata* apb_pready apb_pslverr]
set clock_span [expr {[llength $clock_pins] * $clock_pitch}]
set clock_from [expr {$core_middle - $clock_span / 2}]
set clock_to [expr {$core_middle + $clock_span / 2}]
place_along $clock_pins M5 north $clock_from $clock_to
place_along $west_of_clocks M5 north \
  [expr {$clock_from - [llength $west_of_clocks] * $north_pitch}] $clock_from
place_along $east_of_clocks M5 north \
  $clock_to [expr {$clock_to + [llength $east_of_clocks] * $north_pitch}]

# each clk_core scan chain loops through one strip of the core, so both of
# its pins stand above the middle of that strip; chain 15 (apb_clk) is with
# the apb pins
set core_left [expr {double([$core xMin]) / $dbu}]
set strip [expr {([$core xMax] - [$core xMin]) / 15.0 / $dbu}]
for {set chain 0} {$chain < 15} {incr chain} {
  set middle [expr {$core_left + ($chain + 0.5) * $strip}]
  place_along [ports [format {scan_in\[%d\]} $chain] [format {scan_out\[%d\]} $chain]] M5 north \
    [expr {$middle - $north_pitch}] [expr {$middle + $north_pitch}]
}
