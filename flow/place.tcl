source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers, kept through every later repair, then slew, load and fanout
# on the placed wires
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
      [$iterm getInst] setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers kept"
estimate_parasitics -placement
repair_design
detailed_placement

# setup only: hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
