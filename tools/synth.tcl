set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner, lvt first so that it sets the units and leads the mapping
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, with their stored value, for the scan swap and the proofs
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach define $::env(SYNTH_DEFINES) {
  read_rtl -define $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
foreach dir $::env(SYNTH_INCLUDE) {
  read_rtl -include $dir
}
read_rtl -top $::env(DESIGN) {*}$::env(SYNTH_RTL)
link_design $::env(DESIGN)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

write_netlist $out/$::env(DESIGN).v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
