# TIMING REPAIR AFTER GLOBAL ROUTING
# The flow's own repair of this stage is left out (SKIP_INCREMENTAL_REPAIR)
# and runs here, because its hold repair goes on padding ends that already
# keep the margin: in release-06 the worst end stood within 0.2 ps of the
# margin after 305 cells, and the repair went on to 702. Here setup is
# repaired first, then hold only at the ends under GRT_HOLD_MARGIN, with the
# delay cells free as after the clock tree. Placement and routing after the
# repair took up to 3.7 ps from such ends in the trials, more than the 2 ps
# by which GRT_HOLD_MARGIN stands above HOLD_SLACK_MARGIN: a padded end can
# finish under the flow's margin, not under zero.
if { $::env(SKIP_INCREMENTAL_REPAIR) } {
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -hold_missed_only -verbose
  set_dont_use $::env(HOLD_DELAY_CELLS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# PORT BUFFERS AFTER REPAIR
# The repairs during placement can take a port buffer out and leave the port
# on a gate. An input whose net reaches a gate gets a buffer back here, after
# the last repair, and only the new cells and their nets are placed and
# routed. A repair's inverter at the port serves as its buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]

set restored {}
set unbuffered_outputs {}

proc port_buffer_cell { iterm } {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] || [string match INV* $name] }]
}

global_route -start_incremental

foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set logic_loads 0
  foreach load $loads {
    if { ![port_buffer_cell $load] } {
      incr logic_loads
    }
  }
  if { $logic_loads == 0 } {
    continue
  }

  # The buffer starts at the pin, inside the core
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_input -net_name port_input
  lappend restored [$bterm getName]
}

# HOLD ON INPUT PORTS
# Input budgets count from a register clock pin inside the block, and the
# global-route estimate reads port paths as slower than extraction does: in
# release-03 scan_in[6] met hold by 46 ps here and by -0.2 ps in sign-off,
# because its long wire from the pin to the chain's first flop was estimated
# at twice the extracted load. An input whose fast-corner hold slack is
# under its margin gets delay cells between the pin and its buffer, as long
# as its setup slack stays above PORT_SETUP_RESERVE. Scan inputs, whose
# first flops lie anywhere in the block, get the wider margin.
estimate_parasitics -global_routing
set setup_reserve [expr { $::env(PORT_SETUP_RESERVE) * 1e-12 }]
set padded {}
set short {}

proc port_slack { port kind } {
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

foreach port [all_inputs -no_clocks] {
  set margin $::env(PORT_HOLD_MARGIN)
  if { [string match $::env(SCAN_INPUT_PORTS) [get_full_name $port]] } {
    set margin $::env(SCAN_INPUT_HOLD_MARGIN)
  }
  set hold_margin [expr { $margin * 1e-12 }]
  set hold [port_slack $port min]
  if { $hold eq "" || $hold >= $hold_margin } {
    continue
  }
  set setup [port_slack $port max]
  set name [get_full_name $port]
  set before $hold
  set cells 0
  while { $hold < $hold_margin && ($setup eq "" || $setup > $setup_reserve) && $cells < 6 } {
    # The delay cell stands at the net's loads, so that the driver outside
    # the block, not the weak delay cell, drives the wire from the pin
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr { min(max($x / [llength $loads], [$core xMin]), [$core xMax]) }]
    set y [expr { min(max($y / [llength $loads], [$core yMin]), [$core yMax]) }]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_HOLD_CELL) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_hold -net_name port_hold
    incr cells
    estimate_parasitics -global_routing
    set hold [port_slack $port min]
    set setup [port_slack $port max]
  }
  lappend padded [format "%s %d (hold %.1f to %.1f ps)" $name $cells [expr { $before * 1e12 }] [expr { $hold * 1e12 }]]
  if { $hold < $hold_margin } {
    lappend short $name
  }
}

foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  set driver ""
  if { [llength $iterms] == 1 } {
    set driver [[[[lindex $iterms 0] getInst] getMaster] getName]
  }
  if { ![regexp {^(BUF|HB|INV|TIE)} $driver] } {
    lappend unbuffered_outputs [$bterm getName]
  }
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

utl::info FLW 970 "Port buffers put back on [llength $restored] inputs: [join $restored { }]"
utl::info FLW 972 "Input ports padded for hold: [join $padded {, }]"
if { [llength $short] > 0 } {
  utl::warn FLW 973 "Inputs still under the hold margin: [join $short { }]"
}
if { [llength $unbuffered_outputs] > 0 } {
  utl::warn FLW 971 "Outputs without a buffer of their own: [join $unbuffered_outputs { }]"
}
report_worst_slack -max
report_worst_slack -min
