# CLOCK TREE REPORT
# Insertion delay and spread at the register clock pins, the SRAM clock
# arrivals against the registers' mean, and the slew at every clock pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_STAGE).odb $::env(CLOCK_REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_arrival.tcl

switch $::env(CLOCK_REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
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
