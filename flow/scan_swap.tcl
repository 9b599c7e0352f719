source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)

# every rising-edge flop becomes the scan flop of the same drive and threshold,
# under the same name; the chains are stitched after global placement.
# flops named in SCAN_EXCLUDE stay plain, as do flops with an asynchronous
# set or clear, for which the kit has no scan flop
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend excluded $name
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $excluded] left plain"
foreach name [lsort $excluded] {
  puts "scan: left plain $name"
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
