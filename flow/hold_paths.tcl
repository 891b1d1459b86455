# HOLD PATH HELPERS
# Text parsers and naming rules of the hold cell report
# (flow/report_hold_groups.tcl). They use plain Tcl only, so that the
# parsers can be tried on saved text outside the layout tool. A line that
# does not parse is an error, never a skipped line.

# Early arrival (ps) of one clock edge at a clock pin, from the text of
# report_arrival. Edge is rise or fall at the pin; the clock edge is taken
# from the same line.
proc hold_parse_arrival { text clock edge } {
  set found ""
  foreach row [split $text "\n"] {
    set row [string trim $row]
    if { $row == "" } {
      continue
    }
    if { ![regexp {^\((\S+) ([\^v])\) r (---|-?[0-9.]+):(---|-?[0-9.]+) f (---|-?[0-9.]+):(---|-?[0-9.]+)$} \
           $row -> name clock_edge rise_early rise_late fall_early fall_late] } {
      error "Unparsed arrival line: $row"
    }
    if { $name != $clock } {
      continue
    }
    set early [expr { $edge == "rise" ? $rise_early : $fall_early }]
    if { $early != "---" } {
      set found $early
    }
  }
  if { $found == "" } {
    error "No $edge arrival of clock $clock in: [string trim $text]"
  }
  return $found
}

# Unit of an instance: the leading names of its hierarchy up to the first
# unit instance (u_*); top for cells at the top
proc hold_unit { name } {
  set parts [split [string map {\\ {}} $name] .]
  if { [llength $parts] < 2 } {
    return top
  }
  set unit {}
  foreach part [lrange $parts 0 end-1] {
    lappend unit $part
    if { [string match u_* $part] } {
      break
    }
  }
  return [join $unit .]
}
