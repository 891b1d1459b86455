# PIN PLACEMENT
# Estimates enter on the west edge, reports leave on the east, the AHB-Lite
# slave sits on the north edge east of the macro row, and clocks, resets and
# scan are on the south edge with clk and hclk at its middle.

source [file dirname [info script]]/macro_row.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc ports_of { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly from start to end along one edge
proc place_pin_span { names edge layer start end } {
  set die [[ord::get_db_block] getDieArea]
  set die_lx [ord::dbu_to_microns [$die xMin]]
  set die_ly [ord::dbu_to_microns [$die yMin]]
  set die_ux [ord::dbu_to_microns [$die xMax]]
  set die_uy [ord::dbu_to_microns [$die yMax]]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($end - $start) / double($count) }]
  set position [expr { $start + $step / 2.0 }]
  foreach name $names {
    switch $edge {
      west  { set location [list $die_lx $position] }
      east  { set location [list $die_ux $position] }
      south { set location [list $position $die_ly] }
      north { set location [list $position $die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

set grid_slot [lindex [macro_row_slots] end]
set grid_master [[lindex $grid_slot 0] getMaster]
set logic_top [expr { $core_uy - [ord::dbu_to_microns [$grid_master getHeight]] }]
set row_end [expr { [lindex $grid_slot 2] + [ord::dbu_to_microns [$grid_master getWidth]] }]

# Estimate stream along the whole west edge
set estimate [concat [ports_of {est_data*}] [ports_of {est_port* est_prb* est_last est_valid est_ready}]]
place_pin_span $estimate west $::env(PIN_LAYER_H) [expr { $core_ly + 4.0 }] [expr { $core_uy - 4.0 }]

# Report stream on the east edge, below the macro row and beside the packer
set report [concat [ports_of {rpt_data*}] [ports_of {rpt_first rpt_last rpt_valid rpt_ready}]]
place_pin_span $report east $::env(PIN_LAYER_H) [expr { $core_ly + 4.0 }] [expr { $logic_top - 4.0 }]

# AHB-Lite on the north edge, east of the grid table
set ahb [concat [ports_of {ahb_h*addr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hsel ahb_hready}] \
  [ports_of {ahb_hwdata*}] [ports_of {ahb_hrdata* ahb_hreadyout ahb_hresp}]]
place_pin_span $ahb north $::env(PIN_LAYER_V) [expr { $row_end + 4.0 }] [expr { $core_ux - 2.0 }]

# Clocks at the middle of the south edge, resets and scan enable beside them
set middle [expr { ($core_lx + $core_ux) / 2.0 }]
place_pin -pin_name clk -layer $::env(PIN_LAYER_V) -location [list [expr { $middle - 0.48 }] $die_ly] -force_to_die_boundary
place_pin -pin_name hclk -layer $::env(PIN_LAYER_V) -location [list [expr { $middle + 0.48 }] $die_ly] -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(PIN_LAYER_V) -location [list [expr { $middle - 1.92 }] $die_ly] -force_to_die_boundary
place_pin -pin_name hresetn -layer $::env(PIN_LAYER_V) -location [list [expr { $middle + 1.92 }] $die_ly] -force_to_die_boundary
place_pin -pin_name scan_en -layer $::env(PIN_LAYER_V) -location [list [expr { $middle - 3.36 }] $die_ly] -force_to_die_boundary

# One scan input and output pair at the foot of each chain's strip
set chains [llength [ports_of {scan_in*}]]
set strip [expr { ($core_ux - $core_lx) / double($chains) }]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set x [expr { $core_lx + ($chain + 0.5) * $strip }]
  place_pin -pin_name "scan_in\[$chain\]" -layer $::env(PIN_LAYER_V) -location [list [expr { $x - 0.96 }] $die_ly] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $::env(PIN_LAYER_V) -location [list [expr { $x + 0.96 }] $die_ly] -force_to_die_boundary
}

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 903 "Port [$bterm getName] has no pin side."
  }
}
