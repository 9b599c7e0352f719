source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# the enable and test enable pins of the port clock gates, setup at ss and
# hold at ff
set pins {}
foreach cell [get_cells -hierarchical *u_gate*] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  foreach name {ENA SE} {
    lappend pins {*}[get_pins -of_objects $cell -filter "name == $name"]
  }
}
if {[llength $pins] != 32} {
  error "gate paths: [llength $pins] enable pins, not those of 16 gates"
}
set corner $::env(TIMING_CORNER)
set check [dict get {slow max fast min} $corner]
set path [lindex [find_timing_paths -path_delay $check -to $pins -sort_by_slack] 0]
if {$path eq ""} {
  error "gate paths: no $check path to a gate enable"
}
puts [format "gate enable %s, mode %s: slack %.1f ps, %s -> %s" $check $::env(SE_MODE) [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay $check -to $pins -format full_clock_expanded -fields {slew cap} -digits 1
