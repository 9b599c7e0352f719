# the mux output is set to the clock rate: left alone, the timer carries the
# activity of the source clocks through the mux gates, about 0.71 transitions
# a cycle here, and prices the whole ungated tree at a third of its rate

proc fail {message} {
  puts "clock power: ERROR $message"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

foreach name {CLOCK_POWER_DB CLOCK_POWER_SPEF CLOCK_POWER_DUTIES CLOCK_POWER_DIR CLOCK_POWER_LIB_FILES
  CLOCK_POWER_MUX_OUTPUT SDC_FILE SE_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$::env(SE_MODE) ne "full"} {
  fail "the measurement is at full rate, mode full, not $::env(SE_MODE)"
}

# workloads: the duty table has columns for the first two; all idle sets every
# enable low
set workloads {sustained idle_ports all_idle}

# the duty table: a row per gate wrapper, by its path below the design
proc read_duties {file} {
  set rows {}
  set header {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {$header eq {}} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      close $channel
      fail "duty table $file: a row of [llength $fields] fields under a header of [llength $header]: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    dict set rows [dict get $row gate] $row
  }
  close $channel
  foreach column {gate sustained_edges sustained_high sustained_duty idle_ports_edges idle_ports_high idle_ports_duty} {
    if {$column ni $header} {
      fail "duty table $file has no column $column"
    }
  }
  if {[dict size $rows] == 0} {
    fail "duty table $file has no gate"
  }
  return $rows
}
set duties [read_duties $::env(CLOCK_POWER_DUTIES)]
puts "clock power: duty table $::env(CLOCK_POWER_DUTIES), [dict size $duties] gates"

# the design at TT
foreach lib $::env(CLOCK_POWER_LIB_FILES) {
  read_liberty $lib
}
if {[string match *.def $::env(CLOCK_POWER_DB)]} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  read_def $::env(CLOCK_POWER_DB)
} else {
  read_db $::env(CLOCK_POWER_DB)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CLOCK_POWER_SPEF)

# 1 GHz: the period in ns, in which the activities count
set_cmd_units -time ns
set clock [get_clocks clk_core]
set period [get_property $clock period]
if {abs($period - 1.0) > 1e-6} {
  fail "clk_core has a period of $period ns, not 1 ns"
}
# transitions a second of one transition a cycle
set cycle_density [expr {1.0 / ($period * 1e-9)}]

# the tree: from the mux output through buffers, inverters and clock gates to
# the registers and register files. Each cell is kept with its kind, its depth
# below the mux output, the gate above it (none for the ungated part and the
# gates themselves) and its output pin.
set mux_output [get_pins -quiet $::env(CLOCK_POWER_MUX_OUTPUT)]
if {[llength $mux_output] != 1} {
  fail "$::env(CLOCK_POWER_MUX_OUTPUT) matches [llength $mux_output] pins, not one"
}
set tree [dict create]
set gates {}
set sinks 0
set macro_sinks 0
set front [list [list $mux_output {} 0 {}]]
while {$front ne {}} {
  set front [lassign $front item]
  lassign $item driver driver_name depth gate
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    fail "[plain $driver] drives no net"
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [plain $cell]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      fail "$name ([get_property $cell ref_name]) on the clock has no Liberty view"
    }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind [expr {$driver_name eq "" ? "root" : "buffer"}]
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $lib_cell is_memory]} {
      incr sinks
      incr macro_sinks
      if {$driver_name ne "" && [dict get $tree $driver_name kind] eq "buffer"} {
        dict set tree $driver_name kind register_file_buffer
      }
      continue
    } elseif {[get_property $lib_cell is_sequential]} {
      incr sinks
      continue
    } else {
      fail "the clock reaches [plain $load] ([get_property $cell ref_name]), which is no buffer, inverter, clock gate, register or register file"
    }
    if {[dict exists $tree $name]} {
      fail "the clock reaches $name twice"
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
      fail "$name has [llength $outputs] outputs"
    }
    set below $gate
    if {$kind eq "gate"} {
      if {$gate ne ""} {
        fail "the gate $name stands below the gate $gate"
      }
      lappend gates $name
      set below $name
    }
    dict set tree $name [dict create cell $cell ref [get_property $cell ref_name] kind $kind \
      depth [expr {$depth + 1}] gate $gate output $outputs]
    lappend front [list $outputs $name [expr {$depth + 1}] $below]
  }
}
set names [dict keys $tree]
puts [format "clock power: tree from %s: %d cells, %d of them clock gates, %d register and %d register file clock pins below" \
  [plain $mux_output] [llength $names] [llength $gates] [expr {$sinks - $macro_sinks}] $macro_sinks]
if {$gates eq {}} {
  fail "the tree from [plain $mux_output] has no clock gate"
}

# every net of the tree extracted
set unannotated [file join $::env(CLOCK_POWER_DIR) unannotated.txt]
report_parasitic_annotation -report_unannotated > $unannotated
set channel [open $unannotated]
set missing {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\S+)/\S+$} $line -> instance] && [dict exists $tree [string map {\\ {}} $instance]]} {
    lappend missing [string trim $line]
  }
}
close $channel
if {$missing ne {}} {
  fail "[llength $missing] outputs of the tree have no parasitics in $::env(CLOCK_POWER_SPEF): [lrange $missing 0 4]"
}

# each gate of the tree to its row of the duty table: the layout names the
# gate's cell below the wrapper that the table names
set gate_row [dict create]
foreach gate $gates {
  set found {}
  foreach row [dict keys $duties] {
    if {[string first "$row." $gate] == 0} {
      lappend found $row
    }
  }
  if {$found eq {}} {
    fail "the duty table $::env(CLOCK_POWER_DUTIES) misses the gate $gate"
  }
  if {[llength $found] > 1} {
    fail "the duty table $::env(CLOCK_POWER_DUTIES) has [llength $found] rows for the gate $gate: [join $found {, }]"
  }
  dict set gate_row $gate [lindex $found 0]
}
foreach row [dict keys $duties] {
  if {$row ni [dict values $gate_row]} {
    puts "clock power: the duty table's $row is no gate of this tree, and is left out"
  }
}
# the gates of one run were counted over one window of clk_core
foreach workload {sustained idle_ports} {
  set edges {}
  foreach gate $gates {
    set row [dict get $duties [dict get $gate_row $gate]]
    set count [dict get $row ${workload}_edges]
    set high [dict get $row ${workload}_high]
    if {![string is integer -strict $count] || $count <= 0 || ![string is integer -strict $high] || $high < 0 || $high > $count} {
      fail "the duty table's $workload row of $gate counts $high of $count edges"
    }
    lappend edges $count
  }
  if {[llength [lsort -unique $edges]] != 1} {
    fail "the gates of the tree were counted over unequal windows in $workload: [lsort -unique -integer $edges] edges"
  }
  puts "clock power: $workload: [llength $gates] gates over [lindex $edges 0] cycles"
}

proc duty {gate workload} {
  if {$workload eq "all_idle"} {
    return 0.0
  }
  set row [dict get $::duties [dict get $::gate_row $gate]]
  expr {double([dict get $row ${workload}_high]) / [dict get $row ${workload}_edges]}
}

# the power of each workload
set cell_list [lmap name $names { dict get $tree $name cell }]
set power [dict create]
foreach workload $workloads {
  # the mux output at the clock rate, each gate's output at its enable's duty
  set_power_activity -pins $mux_output -activity 2 -duty 0.5 -clock clk_core
  foreach gate $gates {
    set d [duty $gate $workload]
    set_power_activity -pins [dict get $tree $gate output] -activity [expr {2.0 * $d}] -duty [expr {$d / 2.0}] \
      -clock clk_core
  }
  # what the timer took: every cell of the tree at its branch's rate
  set wrong {}
  foreach name $names {
    set info [dict get $tree $name]
    if {[dict get $info kind] eq "gate"} {
      set rate [expr {2.0 * [duty $name $workload]}]
    } elseif {[dict get $info gate] ne ""} {
      set rate [expr {2.0 * [duty [dict get $info gate] $workload]}]
    } else {
      set rate 2.0
    }
    set density [lindex [get_property [dict get $info output] activity] 0]
    set taken [expr {$density / $cycle_density}]
    if {abs($taken - $rate) > 1e-4} {
      lappend wrong "$name: $taken in place of $rate"
    }
    dict set power $workload $name activity $taken
  }
  if {$wrong ne {}} {
    fail "$workload: [llength $wrong] cells of the tree toggle at another rate than their branch (transitions a cycle): [lrange $wrong 0 4]"
  }
  set report [file join $::env(CLOCK_POWER_DIR) power_$workload.txt]
  report_power -instances $cell_list -digits 8 > $report
  set channel [open $report]
  set read 0
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 0]]} {
      set name [string map {\\ {}} [lindex $fields 4]]
      if {![dict exists $tree $name]} {
        continue
      }
      foreach key {internal switching leakage total} value [lrange $fields 0 3] {
        dict set power $workload $name $key $value
      }
      incr read
    }
  }
  close $channel
  if {$read != [llength $names]} {
    fail "$workload: $report gives the power of $read cells of [llength $names]"
  }
}

# per cell, in uW
set channel [open [file join $::env(CLOCK_POWER_DIR) cells.tsv] w]
set header {cell lib_cell kind depth gate}
foreach workload $workloads {
  lappend header ${workload}_transitions ${workload}_internal_uw ${workload}_switching_uw ${workload}_leakage_uw \
    ${workload}_total_uw
}
puts $channel [join $header \t]
foreach name [lsort -dictionary $names] {
  set info [dict get $tree $name]
  set gate [dict get $info gate]
  set fields [list $name [dict get $info ref] [dict get $info kind] [dict get $info depth] [expr {$gate eq "" ? "-" : $gate}]]
  foreach workload $workloads {
    lappend fields [format %.4f [dict get $power $workload $name activity]]
    foreach key {internal switching leakage total} {
      lappend fields [format %.4f [expr {[dict get $power $workload $name $key] * 1e6}]]
    }
  }
  puts $channel [join $fields \t]
}
close $channel

# sums, in mW: the whole tree, the part below the gates (the cells of the
# gated branches, the gates left out), the gates and the ungated part
set kinds [lsort -unique [lmap name $names { dict get $tree $name kind }]]
set channel [open [file join $::env(CLOCK_POWER_DIR) summary.tsv] w]
puts $channel [join {workload part cells internal_mw switching_mw leakage_mw total_mw} \t]
puts "FIGURE clock_tree_cells [llength $names]"
puts "FIGURE clock_tree_gates [llength $gates]"
foreach kind $kinds {
  puts "clock power: [llength [lmap name $names { expr {[dict get $tree $name kind] eq $kind ? $name : [continue]} }]] cells of kind $kind"
}
foreach workload $workloads {
  set parts [dict create total {} below_gates {} gates {} ungated {}]
  foreach name $names {
    set info [dict get $tree $name]
    dict lappend parts total $name
    if {[dict get $info kind] eq "gate"} {
      dict lappend parts gates $name
    } elseif {[dict get $info gate] ne ""} {
      dict lappend parts below_gates $name
    } else {
      dict lappend parts ungated $name
    }
  }
  foreach kind $kinds {
    dict set parts kind_$kind [lmap name $names { expr {[dict get $tree $name kind] eq $kind ? $name : [continue]} }]
  }
  dict for {part members} $parts {
    set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
    foreach name $members {
      foreach key {internal switching leakage total} {
        dict set sums $key [expr {[dict get $sums $key] + [dict get $power $workload $name $key]}]
      }
    }
    set row [list $workload $part [llength $members]]
    foreach key {internal switching leakage total} {
      lappend row [format %.4f [expr {[dict get $sums $key] * 1e3}]]
    }
    puts $channel [join $row \t]
    dict set totals $workload $part [expr {[dict get $sums total] * 1e3}]
  }
  puts [format "FIGURE clock_power_mw_%s %.3f" $workload [dict get $totals $workload total]]
  puts [format "FIGURE clock_power_below_gates_mw_%s %.3f" $workload [dict get $totals $workload below_gates]]
  puts [format "clock power: %s: %.3f mW, of which %.3f below the gates, %.3f in the gates, %.3f ungated" $workload \
    [dict get $totals $workload total] [dict get $totals $workload below_gates] [dict get $totals $workload gates] \
    [dict get $totals $workload ungated]]
}
close $channel
puts "clock power: cells.tsv and summary.tsv in $::env(CLOCK_POWER_DIR)"
