# MACRO PLACEMENT
# The SRAMs stand flush with the north edge of the core, so that no short
# rows are left above them (rows under 14 um get no well taps). Each is
# lowered by less than one M4 pitch so that its M4 pins fall on tracks.

source [file dirname [info script]]/macro_row.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_uy [ord::dbu_to_microns [$core yMax]]

set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set track_origin [ord::dbu_to_microns $track_origin]
set track_step [ord::dbu_to_microns $track_step]

foreach slot [macro_row_slots] {
  lassign $slot inst orientation x
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]

  # Centre of the clock pin after the flip about the x axis (MX and R180 alike)
  set pin_box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
  set pin_y [expr { $height - [ord::dbu_to_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]] }]

  set y [expr { $core_uy - $height }]
  set tracks [expr { floor(($y + $pin_y - $track_origin) / $track_step) }]
  set y [expr { $track_origin + $tracks * $track_step - $pin_y }]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SOFT BLOCKAGES OVER THE PIN CHANNELS
# Set only where placement crowds the channel mouths. The placer then keeps
# logic out of the channels and the SRAM nets get their tracks.
if { [env_var_equals MACRO_CHANNEL_BLOCKAGES 1] } {
  set slots [macro_row_slots]
  foreach pair {{0 1} {2 3} {4 5}} {
    set west [[lindex [lindex $slots [lindex $pair 0]] 0] getBBox]
    set east [[lindex [lindex $slots [lindex $pair 1]] 0] getBBox]
    create_blockage -soft -region [list \
      [ord::dbu_to_microns [$west xMax]] [ord::dbu_to_microns [$west yMin]] \
      [ord::dbu_to_microns [$east xMin]] $core_uy]
  }
}
