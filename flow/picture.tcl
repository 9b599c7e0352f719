read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# cell outlines even where a cell is smaller than a pixel, and only the
# metal layers asked for
set command [list save_image -width $::env(PICTURE_WIDTH) -display_option [list "Misc/Detailed view" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend command -display_option [list Layers/$layer [expr {$layer in $::env(PICTURE_LAYERS)}]]
}
{*}$command $::env(PICTURE_PNG)
