# CLOCK TREE REPORT
# Insertion delay and spread at the register clock pins, the SRAM clock
# arrivals against the registers' mean, the levels of the tree above and
# below the clock gates, and the slew at every clock pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_STAGE).odb $::env(CLOCK_REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_arrival.tcl

switch $::env(CLOCK_REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    # Timing sees the extracted wires only once they are read back
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE)_clock.spef
    write_spef $spef
    read_spef $spef
  }
  default {
    utl::error FLW 950 "Unknown parasitics $::env(CLOCK_REPORT_PARASITICS)."
  }
}

set report [open $::env(REPORTS_DIR)/$::env(CLOCK_REPORT_STAGE)_clock.rpt w]
proc line { text } {
  upvar report report
  puts $report $text
  puts $text
}

line "Clock tree of $::env(CLOCK_REPORT_STAGE), parasitics by $::env(CLOCK_REPORT_PARASITICS), times in ps"

# INSERTION DELAY AND SPREAD
set sram_pins {}
foreach pin [get_pins -hierarchical */$::env(SRAM_CLOCK_PIN)] {
  if { [get_property [$pin instance] is_macro] || [get_property [$pin instance] is_memory] } {
    lappend sram_pins $pin
  }
}
line [format "%-6s %-6s %9s %9s %9s %9s %9s" clock scene registers min mean max spread]
foreach clock [lmap clock [all_clocks] { get_property $clock name }] {
  set pins [clock_register_pins $clock]
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    lassign [clock_arrival_spread $pins $clock $scene_name] low mean high count
    if { $low == "" } {
      continue
    }
    set mean_of($clock,$scene_name) $mean
    line [format "%-6s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $scene_name $count $low $mean $high \
      [expr { $high - $low }]]
  }
}

# SRAM CLOCKS
line ""
line [format "%-45s %-6s %9s %9s" "SRAM clock pin" scene arrival advance]
foreach pin $sram_pins {
  foreach clock [lmap clock [get_property $pin clocks] { get_property $clock name }] {
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      set time [clock_rise_arrival $pin $clock $scene_name]
      if { $time == "" || ![info exists mean_of($clock,$scene_name)] } {
        continue
      }
      line [format "%-45s %-6s %9.1f %9.1f" [get_full_name $pin] $scene_name $time \
        [expr { $mean_of($clock,$scene_name) - $time }]]
    }
  }
}

# CLOCK GATES
# Levels count the buffers and inverters of the tree, from the clock port to
# a gate and from a gate, or from the port for a register without one, to
# the register. A gate's place is measured against the centre of its
# registers, and its registers' spread is the half perimeter of their box.
proc is_tree_cell { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc tree_driver { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  return [$driver getInst]
}

proc cell_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set levels [dict create]
set gate_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]] } {
    continue
  }
  set below 0
  set above 0
  set gate "NULL"
  set cell [tree_driver [[$inst findITerm CLK] getNet]]
  while { $cell != "NULL" } {
    # A second gate above the register's own one (the register file's write
    # gate) counts as a level above the gate.
    if { [string match "ICG*" [[$cell getMaster] getName]] } {
      if { $gate == "NULL" } {
        set gate $cell
      } else {
        incr above
      }
      set cell [tree_driver [[$cell findITerm CLK] getNet]]
      continue
    }
    if { ![is_tree_cell $cell] } {
      utl::error FLW 951 "Clock of [$inst getName] passes [$cell getName], neither a tree cell nor a gate."
    }
    if { $gate == "NULL" } {
      incr below
    } else {
      incr above
    }
    set cell [tree_driver [[cell_input $cell] getNet]]
  }
  if { $gate == "NULL" } {
    dict incr levels "ungated, $below levels"
  } else {
    dict incr levels "$above above the gate, $below below"
    dict lappend gate_registers [$gate getName] $inst
  }
}

line ""
line "Tree levels at the registers"
foreach { shape count } [lsort -stride 2 -index 1 -integer -decreasing $levels] {
  line [format "  %-34s %9d" $shape $count]
}

set offsets {}
set spreads {}
set sizes {}
foreach { name registers } $gate_registers {
  set gate [$block findInst $name]
  set xs {}
  set ys {}
  foreach register $registers {
    set box [$register getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set centre_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set centre_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set box [$gate getBBox]
  set gate_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set gate_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  lappend offsets [ord::dbu_to_microns [expr { round(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) }]]
  lappend spreads [ord::dbu_to_microns [expr { round([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]]
  lappend sizes [llength $registers]
}
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}
line ""
line [format "Clock gates %d, registers per gate %.1f mean and %d most" [llength $sizes] [mean $sizes] \
  [tcl::mathfunc::max {*}$sizes]]
line [format "Gate to the centre of its registers %.1f um mean, %.1f um most" [mean $offsets] \
  [tcl::mathfunc::max {*}$offsets]]
line [format "Spread of a gate's registers %.1f um mean, %.1f um most" [mean $spreads] \
  [tcl::mathfunc::max {*}$spreads]]

# Mean arrival at the gates' clock inputs and outputs, against the registers
line ""
line [format "%-6s %-6s %9s %9s %9s %9s" clock scene gates "gate CLK" "gate GCLK" registers]
foreach clock [lmap clock [all_clocks] { get_property $clock name }] {
  set inputs {}
  set outputs {}
  foreach name [dict keys $gate_registers] {
    set pin [get_pins "$name/CLK"]
    if { $clock in [lmap gate_clock [get_property $pin clocks] { get_property $gate_clock name }] } {
      lappend inputs $pin
      lappend outputs [get_pins "$name/GCLK"]
    }
  }
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    if { [llength $inputs] == 0 || ![info exists mean_of($clock,$scene_name)] } {
      continue
    }
    line [format "%-6s %-6s %9d %9.1f %9.1f %9.1f" $clock $scene_name [llength $inputs] \
      [lindex [clock_arrival_spread $inputs $clock $scene_name] 1] \
      [lindex [clock_arrival_spread $outputs $clock $scene_name] 1] $mean_of($clock,$scene_name)]
  }
}

# SLEW AT CLOCK PINS
# Worst over the loaded corners, so the slow one.
line ""
foreach clock [lmap clock [all_clocks] { get_property $clock name }] {
  set worst 0.0
  set worst_pin ""
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $sram_pins {
    if { $clock in [lmap sram_clock [get_property $pin clocks] { get_property $sram_clock name }] } {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  line [format "Largest clock pin slew of %s: %.1f ps at %s" $clock $worst $worst_pin]
}

# PATH SKEW
line ""
foreach scene [sta::scenes] {
  with_output_to_variable text [list report_clock_skew -setup -scenes [$scene name] -digits 1]
  line "Setup skew, [$scene name]:"
  line $text
  with_output_to_variable text [list report_clock_skew -hold -scenes [$scene name] -digits 1]
  line "Hold skew, [$scene name]:"
  line $text
}
close $report
