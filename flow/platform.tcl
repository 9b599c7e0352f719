set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set_dont_use $::env(DONT_USE_CELLS)

# wire values; the kit gives m8 and m9 no resistance, which the grid's drop needs
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
