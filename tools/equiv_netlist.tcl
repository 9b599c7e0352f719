# layout netlist for the equivalence check: no taps, and no scan outputs, which
# the RTL ties low and the chains now drive
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
