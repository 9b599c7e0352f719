# the clock mux, its synchronizers and the test mux stay in a region under the
# clock pins at the middle of the north edge, so that the clock enters the
# tree from one place in every mode
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_MUX_CELLS) [$inst getName]]} {
    lappend mux_cells $inst
  }
}
if {$mux_cells eq {}} {
  error "clock mux: no cell matches $::env(CLOCK_MUX_CELLS)"
}

set pin_left [expr {[$core xMax]}]
set pin_right [$core xMin]
foreach name {clk_fast clk_slow scan_clk test_mode core_reset_n} {
  set box [[$block findBTerm $name] getBBox]
  set pin_left [expr {min($pin_left, [$box xMin])}]
  set pin_right [expr {max($pin_right, [$box xMax])}]
}
set half_width [expr {int($::env(CLOCK_MUX_WIDTH) * $dbu / 2)}]
set middle [expr {($pin_left + $pin_right) / 2}]
set region [odb::dbRegion_create $block clock_mux]
odb::dbBox_create $region [expr {$middle - $half_width}] \
  [expr {[$core yMax] - int($::env(CLOCK_MUX_HEIGHT) * $dbu)}] \
  [expr {$middle + $half_width}] [$core yMax]
set group [odb::dbGroup_create $region clock_mux]
foreach inst $mux_cells {
  $group addInst $inst
}
puts "clock mux: [llength $mux_cells] cells in a $::env(CLOCK_MUX_WIDTH) x $::env(CLOCK_MUX_HEIGHT) um region"

# the kit cells of the clock path keep their size and name: clk_core is
# defined on the test mux output
set kept 0
foreach inst $mux_cells {
  foreach pattern $::env(CLOCK_PATH_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "clock mux: $kept clock path cells kept as they are"
