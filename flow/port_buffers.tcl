# PORT BUFFERS AFTER REPAIR
# The repairs during placement can take a port buffer out and leave the port
# on a gate. An input whose net reaches a gate gets a buffer back here, after
# the last repair, and only the new buffers and their nets are placed and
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
if { [llength $unbuffered_outputs] > 0 } {
  utl::warn FLW 971 "Outputs without a buffer of their own: [join $unbuffered_outputs { }]"
}
