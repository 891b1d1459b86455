# DAMAGED COPY FOR THE FLOORPLAN CHECK
# Turns bank 1 to face the wrong way, moves an estimate pin to the east
# edge and cuts one scan chain, so that check_floorplan must fail.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp "^$::env(BANK_SRAMS)\\D*1\\D" [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm est_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr { [$box xMax] - [$box xMin] }]
set y [$box yMin]
set height [expr { [$box yMax] - $y }]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr { [$die xMax] - $width }] $y [$die xMax] [expr { $y + $height }]

set scan_output [$block findBTerm {scan_out[3]}]
$scan_output disconnect

write_db $::env(DAMAGED_ODB)
