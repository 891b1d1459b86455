# LAYOUT PICTURE
# The M8 and M9 straps and the supply wiring, which cover the whole block,
# are left out so that the placement shows.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set options {}
foreach layer {M8 M9 V7 V8 Pad V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false}
lappend options -display_option {"Nets/Ground" false}
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600 }]
save_image -width $width {*}$options $::env(LAYOUT_PNG)
