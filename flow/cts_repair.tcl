# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# tree has just made, so the constraints of both modes are read again.
source [file dirname [info script]]/shift_mode.tcl
estimate_parasitics -placement

source [file dirname [info script]]/clock_arrival.tcl

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# register tree at the point whose arrival at the fast corner comes
# SRAM_CLOCK_ADVANCE before the registers' mean. The registers' own
# clock-to-output delay then covers the SRAM's input hold, in place of
# hold buffers. The read path and the SRAM input setup paths pay the
# advance out of their slack.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set fast $::env(SRAM_CLOCK_SCENE)
set advance $::env(SRAM_CLOCK_ADVANCE)
# Buffers start 3 um below the SRAM, clear of its halo, and are legalized later
set below [ord::microns_to_dbu 3.0]

# Nets of a tree below its root, through buffers and inverters only
proc tree_nets { root } {
  set found {}
  set pending [list $root]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_pin { net } {
  set driver [$net getFirstOutput]
  return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc pin_distance { iterm net } {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return [ord::dbu_to_microns [expr { abs($x - $px) + abs($y - $py) }]]
}

set index 0
set hookups {}
foreach entry $::sram_clock_pins {
  lassign $entry sram root_name
  set root [$block findNet $root_name]
  set clock_pin [$sram findITerm $::env(SRAM_CLOCK_PIN)]
  # The bank SRAMs hang behind their branch's clock gate, the grid SRAM on
  # the port's net
  set root_pin [get_ports -quiet $root_name]
  if { $root_pin == "" } {
    set root_pin [driver_pin $root]
  }
  set clock [get_property [lindex [get_property $root_pin clocks] 0] name]

  # Candidate taps: tree nets that carry the rising edge upright, driven
  # by a buffer of drive 4 or more, on which one more input adds little. The
  # output of the branch clock gate is a tap too, whatever its drive, and
  # the other SRAMs' own buffers are none.
  set candidates {}
  set nets [tree_nets $root]
  if { [get_ports -quiet $root_name] == "" } {
    lappend nets $root
  }
  foreach net $nets {
    set master [[[[$net getFirstOutput] getInst] getMaster] getName]
    if { [string match sram_clock_* [$net getName]] } {
      continue
    }
    if { ![string match ICG* $master] && (![regexp {x(\d+)} $master -> drive] || $drive < 4) } {
      continue
    }
    set time [clock_rise_arrival [driver_pin $net] $clock $fast]
    if { $time != "" } {
      lappend candidates [list $net $time [pin_distance $clock_pin $net]]
    }
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 941 "No upright tap on the tree of $root_name for [$sram getName]."
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set box [$clock_pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { [[$sram getBBox] yMin] - $below }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Start on the nearest tap, to learn the delay of the buffer and its wires
  set nearest [lindex [lsort -real -index 2 $candidates] 0]
  [$buffer findITerm A] connect [lindex $nearest 0]
  lappend hookups [list $sram $buffer $clock $candidates [lindex $nearest 1]]
  incr index
}
global_connect
estimate_parasitics -placement

set means [dict create]
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  foreach clock [lsort -unique [lmap hookup $hookups { lindex $hookup 2 }]] {
    dict set means $clock $scene_name \
      [lindex [clock_arrival_spread [clock_register_pins $clock] $clock $scene_name] 1]
  }
}

# Move each buffer to the tap that best meets the target; a far tap costs
# about 0.2 ps/um of wire beyond what the nearest one showed
foreach hookup $hookups {
  lassign $hookup sram buffer clock candidates tap_time
  set pin [get_pins "[$sram getName]/$::env(SRAM_CLOCK_PIN)"]
  set delay [expr { [clock_rise_arrival $pin $clock $fast] - $tap_time }]
  set target [expr { [dict get $means $clock $fast] - $advance }]
  set best {}
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net time distance
    set cost [expr { abs($time + $delay - $target) + 0.2 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $net
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $best
}
estimate_parasitics -placement

foreach hookup $hookups {
  lassign $hookup sram buffer clock
  set pin [get_pins "[$sram getName]/$::env(SRAM_CLOCK_PIN)"]
  set line "SRAM clock [$sram getName] on [[[$buffer findITerm A] getNet] getName]:"
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set time [clock_rise_arrival $pin $clock $scene_name]
    append line [format " %s %.1f ps (%.1f before the mean)" $scene_name $time \
      [expr { [dict get $means $clock $scene_name] - $time }]]
  }
  utl::report $line
  set_dont_touch [get_cells [$buffer getName]]
}

# TIMING REPAIR
# Setup and hold at both corners, with the hold margin of the flow. The
# platform bars every fractional-drive cell, the delay cells among them.
# Hold repair may use the delay cells, which give about twice the delay of
# a buffer of the same area at FF, so that a path that needs delay takes
# half as many cells.
repair_timing_helper -setup
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
optimize_mirroring
utl::info FLW 942 "Placement violations after the clock tree repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
