# MACRO ROW
# One row of upright SRAMs along the north edge of the core, west to east.
# Banks face each other in pairs across a shared pin channel, and the grid
# table sits at the east end with its pins toward the AHB corner. MX turns
# the pins west and R180 turns them east, and both bring the control pins
# to the south. The result is a list of {instance orientation x}, with x the
# left edge in um.

proc macro_row_slots { } {
  set block [ord::get_db_block]

  set banks {}
  set grid {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [regexp "^$::env(BANK_SRAMS)\\D*(\\d+)" $name -> index] } {
      lappend banks [list $index $inst]
    } elseif { [string match "$::env(GRID_SRAM)*" $name] } {
      lappend grid $inst
    } else {
      utl::error FLW 901 "Macro $name has no slot in the macro row."
    }
  }
  if { [llength $banks] != 6 || [llength $grid] != 1 } {
    utl::error FLW 902 "Expected six bank SRAMs and one grid table, found [llength $banks] and [llength $grid]."
  }
  set banks [lsort -integer -index 0 $banks]

  set order {}
  foreach entry $banks {
    lappend order [lindex $entry 1]
  }
  lappend order [lindex $grid 0]

  set width [ord::dbu_to_microns [[[lindex $order 0] getMaster] getWidth]]
  set channel $::env(MACRO_CHANNEL)
  set gap $::env(MACRO_GAP)
  set row_width [expr { 7 * $width + 3 * $channel + 3 * $gap }]

  set core [$block getCoreArea]
  set core_lx [ord::dbu_to_microns [$core xMin]]
  set core_ux [ord::dbu_to_microns [$core xMax]]
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set x [expr { $core_lx + round(($core_ux - $core_lx - $row_width) / 2.0 / $site_width) * $site_width }]

  # Pins east for even slots, west for odd; the grid table (slot 6) east
  set slots {}
  for { set slot 0 } { $slot < 7 } { incr slot } {
    set inst [lindex $order $slot]
    if { $slot % 2 == 0 } {
      lappend slots [list $inst R180 $x]
      set x [expr { $x + $width + $channel }]
    } else {
      lappend slots [list $inst MX $x]
      set x [expr { $x + $width + $gap }]
    }
  }
  return $slots
}
