source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: m1 and m2 rails, m5 and m6 straps, m7 straps that join the
# horizontal m6 to the horizontal m8, and m8 and m9 on top; the block is fed
# along its m9 pins. M7 and m8 are as dense as m6, since a bank's 3 mW has to
# come down through them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.48 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# wider cut pitches above m6, where the default via arrays break the spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: their m4 supply bars are crossed by m5 straps that reach the m6 straps
# of the core grid. Sign-off draws a bank's current at its centre, so the middle
# pair stands there; three pairs at a pitch that leaves no room for a fourth
# keep 1.36 um clear of both long edges, where the pin columns need room for
# their vias, and the core grid keeps its straps out of the halo
set bank_master [[ord::get_db] findMaster $::env(MACRO_NAME)]
set bank_width [expr {double([$bank_master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set bank_strap_width 0.12
set bank_strap_spacing 0.6
set bank_strap_pitch 2.4
set bank_straps_span [expr {2 * $bank_strap_pitch + 2 * $bank_strap_width + $bank_strap_spacing}]
define_pdn_grid -name banks -macro -cells $::env(MACRO_NAME) -voltage_domains CORE \
  -halo $::env(MACRO_HALO)
add_pdn_stripe -grid banks -layer M5 -width $bank_strap_width -spacing $bank_strap_spacing \
  -pitch $bank_strap_pitch -offset [expr {($bank_width - $bank_straps_span) / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
