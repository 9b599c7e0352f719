# synthesized netlist for the equivalence check, as tools/equiv_netlist.tcl
# writes a layout's: no scan outputs, which the RTL ties low
source [file join [file dirname [info script]] .. flow platform.tcl]
read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN_NAME)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
