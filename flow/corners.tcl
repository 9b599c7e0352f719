set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

# slow corner for setup, fast corner for hold, the register file's one view in
# both; a report reads one corner alone, as sign-off does, since a generated
# clock's latency mixes the corners of one session
set corners {slow fast}
if {[info exists ::env(TIMING_CORNER)]} {
  set corners $::env(TIMING_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set files [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# wire values; the kit gives m8 and m9 no resistance, which the grid's drop needs
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
