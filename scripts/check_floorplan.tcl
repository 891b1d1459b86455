# Holds a placed layout to the floorplan and scan targets of the flow settings.
# Run through the flow's make (flow/flow.mk check-floorplan), which sets the
# variables; LAYOUT_ODB names the database. Exits 1 on any failure.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc result { ok item detail } {
  upvar failures failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]
set core_area [expr { $core_width * $core_height }]

# OUTLINE
# The die and core are frozen at release 1.1's outline (DIE_AREA and
# CORE_AREA), so that both speed grades drop into the same place. The
# netlist's starting utilization is recorded in that outline, not used to
# size it.
proc frozen_box { name values box } {
  set got [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set same [expr { [llength $values] == 4 }]
  foreach want $values have $got {
    if { $want == "" || $have == "" || abs($want - $have) > 0.0005 } {
      set same 0
    }
  }
  uplevel [list result $same $name [format "%s um (frozen %s um)" [join $got " "] [join $values " "]]]
}
frozen_box die $::env(DIE_AREA) $die
frozen_box core $::env(CORE_AREA) $core

set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synth_cells 0.0
set synth_macros 0.0
set synth_count 0
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell] } {
    set master [[ord::get_db] findMaster $cell]
    if { $master == "NULL" } {
      continue
    }
    incr synth_count
    if { [$master isBlock] } {
      set synth_macros [expr { $synth_macros + [master_area $master] }]
    } else {
      set synth_cells [expr { $synth_cells + [master_area $master] }]
    }
  }
}
close $netlist
set utilization [expr { 100.0 * ($synth_cells + $synth_macros) / $core_area }]
result [expr { $synth_count > 0 }] utilization \
  [format "%.2f %% in the frozen core from %.1f um2 of cells and %.1f um2 of macros in %d instances, core %.1f um2 (sized at %s %%)" \
    $utilization $synth_cells $synth_macros $synth_count $core_area $::env(FLOORPLAN_UTILIZATION)]

# The die, margins included, carries the aspect ratio
set die_width [expr { [um [$die xMax]] - [um [$die xMin]] }]
set die_height [expr { [um [$die yMax]] - [um [$die yMin]] }]
set aspect [expr { $die_width / $die_height }]
result [expr { abs($aspect - $::env(FLOORPLAN_ASPECT)) <= 0.005 }] aspect \
  [format "die %.3f x %.3f um, %.4f:1 east-west (target %s), core %.3f x %.3f um" \
    $die_width $die_height $aspect $::env(FLOORPLAN_ASPECT) $core_width $core_height]

# PLACEMENT
set cells 0
set cell_area 0.0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] == "CORE" } {
    incr cells
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr { $macro_area + [master_area [$inst getMaster]] }]
}
result [expr { $unplaced == 0 }] placed "$unplaced of [llength [$block getInsts]] instances unplaced"
set illegal [catch { check_placement -verbose } message]
result [expr { !$illegal }] legal [expr { $illegal ? $message : "check_placement is clean" }]
puts [format "INFO placed: %d cells, %.1f um2 (%.2f x synthesis), utilization %.2f %%" \
  $cells $cell_area [expr { $cell_area / $synth_cells }] [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# MACROS
# West to east: banks 0 to 5 in facing pairs, then the grid table; pins
# east (R180) on even slots and west (MX) on odd slots, the grid east.
set row {}
foreach inst $macros {
  lappend row [list [[$inst getBBox] xMin] $inst]
}
set row [lsort -integer -index 0 $row]
result [expr { [llength $row] == 7 }] macro_count "[llength $row] macros (7 expected)"

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set slot 0
foreach entry $row {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set expected [expr { $slot % 2 == 0 ? "R180" : "MX" }]
  if { $slot < 6 } {
    set named [expr { [regexp "^$::env(BANK_SRAMS)\\D*(\\d+)" $name -> index] && $index == $slot }]
  } else {
    set named [string match "$::env(GRID_SRAM)*" $name]
  }
  result [expr { $named && $orientation == $expected }] "macro_slot_$slot" \
    "$name $orientation (expected slot $slot, $expected, pins [expr { $expected == "R180" ? "east" : "west" }] and control pins south)"
  set top_gap [expr { $core_uy - [um [$box yMax]] }]
  set inside [expr { [um [$box xMin]] >= $core_lx && [um [$box xMax]] <= $core_ux && [um [$box yMin]] >= $core_ly }]
  result [expr { $inside && $top_gap >= 0 && $top_gap < $row_height }] "macro_edge_$slot" \
    [format "%s top %.3f um below the core's north edge" $name $top_gap]
  incr slot
}

set channel $::env(MACRO_CHANNEL)
foreach pair {{0 1} {2 3} {4 5}} {
  lassign $pair west east
  if { [llength $row] < 7 } {
    break
  }
  set gap [um [expr { [[[lindex [lindex $row $east] 1] getBBox] xMin] - [[[lindex [lindex $row $west] 1] getBBox] xMax] }]]
  result [expr { $gap >= $channel - 0.001 }] "pin_channel_$west$east" [format "%.3f um (at least %s)" $gap $channel]
}
for { set index 1 } { $index < [llength $row] } { incr index } {
  set left [[lindex [lindex $row [expr { $index - 1 }]] 1] getBBox]
  set right [[lindex [lindex $row $index] 1] getBBox]
  if { [$left xMax] > [$right xMin] } {
    result 0 macro_overlap "slots [expr { $index - 1 }] and $index overlap"
  }
}
if { [llength $row] == 7 } {
  set west_margin [expr { [um [[[lindex [lindex $row 0] 1] getBBox] xMin]] - $core_lx }]
  set east_margin [expr { $core_ux - [um [[[lindex [lindex $row 6] 1] getBBox] xMax]] }]
  result [expr { abs($west_margin - $east_margin) < 0.2 }] macro_row_centred \
    [format "%.3f um west, %.3f um east" $west_margin $east_margin]
}

# Keep-outs: no cell inside a macro's halo
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr { [$box xMin] - [ord::microns_to_dbu $halo_x] }]
  set ux [expr { [$box xMax] + [ord::microns_to_dbu $halo_x] }]
  set ly [expr { [$box yMin] - [ord::microns_to_dbu $halo_y] }]
  set uy [expr { [$box yMax] + [ord::microns_to_dbu $halo_y] }]
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] || ![$other isPlaced] } {
      continue
    }
    set cell [$other getBBox]
    if { [$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy } {
      incr intruders
    }
  }
}
result [expr { $intruders == 0 }] macro_halo "$intruders cells within $halo_x x $halo_y um of a macro"

# PINS
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set row_end [expr { [llength $row] > 0 ? [[[lindex [lindex $row end] 1] getBBox] xMax] : 0 }]
set middle [expr { ($die_lx + $die_ux) / 2 }]
array set misplaced {west 0 east 0 north 0 south 0 layer 0 middle 0}
array set counted {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -glob $name {
    est_* { set side west }
    rpt_* { set side east }
    ahb_* { set side north }
    default { set side south }
  }
  incr counted($side)
  switch $side {
    west { set on_side [expr { [$box xMin] == $die_lx }] }
    east { set on_side [expr { [$box xMax] == $die_ux }] }
    north { set on_side [expr { [$box yMax] == $die_uy && [$box xMin] > $row_end }] }
    south { set on_side [expr { [$box yMin] == $die_ly }] }
  }
  if { !$on_side } {
    incr misplaced($side)
    puts "  $name is off the $side edge"
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if { [[$pin_box getTechLayer] getRoutingLevel] > $max_layer } {
        incr misplaced(layer)
      }
    }
  }
  if { $name in {clk hclk} && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [ord::microns_to_dbu 5.0] } {
    incr misplaced(middle)
    puts "  $name is not at the middle of the south edge"
  }
}
foreach side {west east north south} {
  result [expr { $misplaced($side) == 0 && $counted($side) > 0 }] "pins_$side" \
    "$misplaced($side) of $counted($side) pins off the $side edge"
}
result [expr { $misplaced(middle) == 0 }] pins_clocks "clk and hclk within 5 um of the middle of the south edge"
result [expr { $misplaced(layer) == 0 }] pins_layers "$misplaced(layer) pin shapes above $::env(MAX_ROUTING_LAYER)"

# ROUTING LAYERS AND SUPPLY
result [expr { $::env(MIN_ROUTING_LAYER) == "M2" && $::env(MAX_ROUTING_LAYER) == "M7" }] routing_layers \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to M7 expected; M1 for cell pins)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr { $layers == "M9" }] "supply_pins_$supply" "pin layers: $layers (M9 expected)"
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        lappend strap_layers [[$wire getTechLayer] getName]
      }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  result [expr { "M8" in $strap_layers && "M9" in $strap_layers && "M1" in $strap_layers }] "supply_grid_$supply" \
    "strap layers: $strap_layers"
  set floating 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $supply]
    if { $iterm != "NULL" && [$iterm getNet] != $net } {
      incr floating
    }
  }
  result [expr { $floating == 0 }] "cell_supply_$supply" "$floating instances with $supply off the net"
  set unjoined 0
  foreach inst $macros {
    set iterm [$inst findITerm $supply]
    if { [$iterm getNet] != $net } {
      incr unjoined
    }
  }
  result [expr { $unjoined == 0 }] "sram_supply_$supply" "$unjoined SRAM $supply pins off the net"
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] through the scan inputs (and lockup
# latches) to scan_out[i], across any buffers and inverters that repair put
# in.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[input_of $inst] getNet]
    } else {
      break
    }
  }
  return ""
}

# Registers and ports in the fan-in of a data pin, through up to four levels
# of logic besides buffers and inverters
proc data_sources { iterm } {
  set sources {}
  set pending [list [$iterm getNet] 0]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net depth]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend sources $bterm
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] } {
      lappend sources $inst
    } elseif { $depth < 4 } {
      set step [expr { [regexp {^(BUF|INV|HB)} [$master getName]] ? 0 : 1 }]
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend pending [$input getNet] [expr { $depth + $step }]
        }
      }
    }
  }
  return $sources
}

# Scan loads and port ends reached from a net through buffers
proc scan_successors { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if { [string match {scan_out\[*} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { $pin == "D" && [regexp {^(DLL|DHL)} $master] } {
        lappend found [list latch $inst]
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "SDF*" $master] } {
    incr scan_flops
  } elseif { [string match "DFF*" $master] } {
    incr plain_flops
  }
}
result [expr { $plain_flops == 0 }] scan_swap "$scan_flops scan flops, $plain_flops flops left without scan"

set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*} [$bterm getName]] } {
    incr chain_count
  }
}
result [expr { $chain_count == $::env(SCAN_CHAINS) }] chain_count "$chain_count scan_in ports ($::env(SCAN_CHAINS) expected)"

# A first stage takes data from another clock or an asynchronous input
proc first_stage { inst } {
  set own [clock_port [$inst findITerm CLK]]
  foreach source [data_sources [$inst findITerm D]] {
    if { [string match "*dbBTerm*" $source] } {
      if { [$source getName] in $::env(SCAN_ASYNC_INPUTS) } {
        return 1
      }
    } elseif { [string match "SDF*" [[$source getMaster] getName]] \
               && [clock_port [$source findITerm CLK]] != $own } {
      return 1
    }
  }
  return 0
}

set lengths {}
set chained 0
set broken 0
set unlocked 0
set lockups 0
set synchronizer_ends 0
set synchronizer_lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous_domain ""
  set last "NULL"
  set ended 0
  set lockup_open 0
  while { $net != "NULL" && $length < 100000 } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      puts "  chain $chain: [llength $next] scan loads after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind == "port" } {
      set ended [expr { $object == "scan_out\[$chain\]" }]
      break
    }
    if { $kind == "latch" } {
      incr lockups
      set lockup_open 1

      # A lockup latch is a load outside the synchronizer too
      if { $last != "NULL" && [first_stage $last] } {
        incr synchronizer_lockups
        puts "  chain $chain feeds [$object getName] from [$last getName], a synchronizer's first stage"
      }
      set net [[$object findITerm Q] getNet]
      continue
    }
    set domain "[clock_port [$object findITerm CLK]]/[string index [[$object getMaster] getName] 3]"
    if { $previous_domain != "" && $domain != $previous_domain && !$lockup_open } {
      incr unlocked
      puts "  chain $chain: clock changes from $previous_domain to $domain without a lockup latch"
    }
    set lockup_open 0
    set previous_domain $domain
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if { !$ended } {
    incr broken
    puts "  chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length

  if { $last != "NULL" && [first_stage $last] } {
    incr synchronizer_ends
    puts "  chain $chain ends on [$last getName], which takes data from another clock or an asynchronous input"
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr { $broken == 0 }] chain_ends "$broken chains do not run from scan_in\[i\] to scan_out\[i\]"
result [expr { $chained == $scan_flops }] chain_cover "$chained of $scan_flops scan flops in chains"
result [expr { $longest - $shortest <= 1 }] chain_balance "lengths $shortest to $longest"
result [expr { $unlocked == 0 }] chain_lockups "$lockups lockup latches, $unlocked clock changes without one"
result [expr { $synchronizer_ends == 0 }] chain_tails "$synchronizer_ends chains end on a synchronizer's first stage"
result [expr { $synchronizer_lockups == 0 }] chain_lockup_sources \
  "$synchronizer_lockups lockup latches fed by a synchronizer's first stage"

if { $failures > 0 } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
