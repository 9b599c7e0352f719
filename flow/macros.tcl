# cell buffer banks in the middle of the core, two rows of two mirrored pairs:
#   row north  [b0 MY | channel | b1 R0]  [b2 MY | channel | b3 R0]
#   row south  [b4 MY | channel | b5 R0]  [b6 MY | channel | b7 R0]
# the pins are on the macro's west edge, so MY turns them east and each pair
# faces one pin channel

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
    continue
  }
  if {![regexp {.*\[(\d+)} [$inst getName] -> index]} {
    error "macros: no bank index in [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "macros: banks found [lsort -integer [dict keys $banks]], expected 0 to 7"
}

set macro_master [[ord::get_db] findMaster $::env(MACRO_NAME)]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL)}]
set array_width [expr {2 * $pair_width + $::env(MACRO_PAIR_GAP)}]
set array_height [expr {2 * $macro_height + $::env(MACRO_ROW_GAP)}]

# x on sites and m5 tracks, y on rows and m4 tracks so that the pins sit on tracks
set x_grid 0.432
set y_grid 2.16
set core [ord::get_db_core]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set array_x [expr {$core_x - $array_width / 2}]
set array_y [expr {$core_y - $array_height / 2}]

# A bank's pin column on an m5 track jams: every pin then takes its via
# straight up on that one track. The mirrored banks' column falls between
# tracks, so the west-facing banks move east by the amount that puts theirs
# between tracks the same way.
set tech [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]
set pin_box [lindex [[lindex [[lindex [$macro_master getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set mirrored_phase [expr {fmod($macro_width - $pin_center - $track_origin, $track_step)}]
set facing_west_shift [expr {$track_step - $mirrored_phase - fmod($pin_center - $track_origin, $track_step)}]
puts [format "macros: pins %.3f um off the m5 tracks in mirrored banks, west-facing banks moved %.3f um" \
  $mirrored_phase $facing_west_shift]

dict for {index inst} $banks {
  set pair [expr {($index / 2) % 2}]
  set row [expr {$index / 4}]
  set pair_x [expr {$array_x + $pair * ($pair_width + $::env(MACRO_PAIR_GAP))}]
  if {$index % 2 == 0} {
    set x [snap $pair_x $x_grid]
    set orientation MY
  } else {
    set x [expr {[snap [expr {$pair_x + $macro_width + $::env(MACRO_CHANNEL)}] $x_grid] + $facing_west_shift}]
    set orientation R0
  }
  set y [snap [expr {$array_y + (1 - $row) * ($macro_height + $::env(MACRO_ROW_GAP))}] $y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macros: bank %d %s at %.3f %.3f %s" $index [$inst getName] $x $y $orientation]
}

# the gap between the rows is the only lane on m2 and m4 from the west half
# into the pin channels; a soft blockage keeps the global placer out of it so
# that its tracks stay for the crossbar wires, while legalization and repair
# may still use it
set south_top [expr {[[[dict get $banks 4] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[dict get $banks 0] getBBox] yMin] / double($dbu)}]
set west_edge [expr {[[[dict get $banks 0] getBBox] xMin] / double($dbu) - $::env(MACRO_HALO)}]
set east_edge [expr {[[[dict get $banks 3] getBBox] xMax] / double($dbu) + $::env(MACRO_HALO)}]
create_blockage -region [list $west_edge $south_top $east_edge $north_bottom] -soft
puts [format "macros: row gap %.2f to %.2f um, soft blockage from %.2f to %.2f um" \
  $south_top $north_bottom $west_edge $east_edge]
