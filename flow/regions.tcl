# AHB REGION
# The AHB-Lite slave runs on hclk and talks only to its pins and to the
# clock-crossing registers, so it is kept together in the north-east corner,
# beside its pins. The region is inclusive, so other cells may still use it.
# Synthesis keeps module names on registers and clock gates only, so the
# slave's logic is found from its registers backwards. A logic cell joins
# when all that it drives belongs to the slave or is an AHB pin.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

set members [dict create]
foreach inst [$block getInsts] {
  if { [regexp "^$::env(AHB_INSTANCE)\[./\]" [$inst getName]] } {
    dict set members $inst 1
  }
}
if { [dict size $members] == 0 } {
  utl::error FLW 904 "No instances of $::env(AHB_INSTANCE) found for its region."
}
set named [dict size $members]

proc feeds_only_slave { inst members } {
  set loads 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if { ![string match "ahb_*" [$bterm getName]] } {
        return 0
      }
      incr loads
    }
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        if { ![dict exists $members [$other getInst]] } {
          return 0
        }
        incr loads
      }
    }
  }
  return [expr { $loads > 0 }]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && ![dict exists $members $inst] \
      && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] } {
    lappend candidates $inst
  }
}
set added 1
while { $added > 0 } {
  set added 0
  set remaining {}
  foreach inst $candidates {
    if { [feeds_only_slave $inst $members] } {
      dict set members $inst 1
      incr added
    } else {
      lappend remaining $inst
    }
  }
  set candidates $remaining
}

set area 0.0
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

# Square region at the given density, no wider than the corner east of the macro row
set rightmost_macro 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set rightmost_macro [expr { max($rightmost_macro, [[$inst getBBox] xMax]) }]
  }
}
set corner_width [expr { $core_ux - [ord::dbu_to_microns $rightmost_macro] - $::env(AHB_REGION_GAP) }]
set region_area [expr { $area / ($::env(AHB_REGION_DENSITY) / 100.0) }]
set width [expr { min(sqrt($region_area), $corner_width) }]
set height [expr { $region_area / $width }]

set region [odb::dbRegion_create $block ahb_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [expr { $core_ux - $width }]] [ord::microns_to_dbu [expr { $core_uy - $height }]] \
  [ord::microns_to_dbu $core_ux] [ord::microns_to_dbu $core_uy]
set group [odb::dbGroup_create $region ahb_group]
foreach inst [dict keys $members] {
  $group addInst $inst
}

utl::report [format "AHB region: %d cells (%d named, %d of its logic), %.1f um2, %.2f x %.2f um" \
  [dict size $members] $named [expr { [dict size $members] - $named }] $area $width $height]
