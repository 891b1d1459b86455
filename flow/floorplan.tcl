# CORE OUTLINE
# The outline is sized from the synthesized netlist before scan insertion,
# with utilization = (standard-cell area + macro area) / core area, and the
# die at the given aspect ratio. A frozen outline in CORE_AREA and DIE_AREA is taken
# as it stands.

if { ![env_var_exists_and_non_empty CORE_AREA] } {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }

  set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
  set aspect $::env(FLOORPLAN_ASPECT)
  set core_target [expr { ($cell_area + $macro_area) / $utilization }]

  # Width in whole sites and height in whole rows, rounded up
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  # The die, margins included, takes the aspect ratio. Rows are rounded down,
  # so that utilization is at least the target, and the width is then
  # snapped to the nearest site.
  set margin $::env(FLOORPLAN_MARGIN)
  set linear [expr { 2.0 * $margin * ($aspect - 1.0) }]
  set core_height [expr { (sqrt($linear * $linear + 4.0 * $aspect * $core_target) - $linear) / (2.0 * $aspect) }]
  set core_height [expr { floor($core_height / $row_height) * $row_height }]
  set core_width [expr { $aspect * ($core_height + 2 * $margin) - 2 * $margin }]
  set core_width [expr { round($core_width / $site_width) * $site_width }]

  set die_width [expr { $core_width + 2 * $margin }]
  set die_height [expr { $core_height + 2 * $margin }]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

  utl::report [format "Outline: cells %.1f um2, macros %.1f um2, target core %.1f um2" \
    $cell_area $macro_area $core_target]
  utl::report [format "Outline: core %.3f x %.3f um (%.1f um2, utilization %.2f %%), die %.3f x %.3f um (%.4f:1)" \
    $core_width $core_height [expr { $core_width * $core_height }] \
    [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
    $die_width $die_height [expr { $die_width / $die_height }]]
}
