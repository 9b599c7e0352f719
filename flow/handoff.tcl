source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set mode $::env(SE_MODE)
set corner $::env(TIMING_CORNER)

# the view is timed without the input drivers, which would otherwise be
# counted into every arc and hide hold at the chip
set in [open $::env(SDC_FILE)]
set constraints [read $in]
close $in
set view_sdc $::env(VIEW_DIR)/view_${mode}.sdc
set out [open $view_sdc w]
foreach line [split $constraints \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $out $line
  }
}
close $out
read_sdc $view_sdc
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_${corner} -corner $corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${mode}_${corner}.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${mode}.sdc
}
if {$mode eq "full" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
