# CLOCK ARRIVAL HELPERS
# Used by the clock tree repair and the clock report. Arrivals are the
# midpoint of early and late, in ps, for the rising edge of the clock.

# Arrival of the clock's rising edge at a pin in one scene, rising at the
# pin; empty where the pin sees the edge inverted or not at all
proc clock_rise_arrival { pin clock scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 } {
    return ""
  }
  if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Clock pins of the rising-edge registers of a clock, without macros, as
# the port budgets count them
proc clock_register_pins { clock } {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [get_property $inst is_macro] || [get_property $inst is_memory] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Minimum, mean and maximum arrival over pins in one scene
proc clock_arrival_spread { pins clock scene } {
  set values {}
  foreach pin $pins {
    set time [clock_rise_arrival $pin $clock $scene]
    if { $time != "" } {
      lappend values $time
    }
  }
  if { [llength $values] == 0 } {
    return {}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}
