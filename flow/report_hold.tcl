# HOLD BUFFER REPORT
# Counts the hold buffers of a saved stage by the kind of endpoint that they
# delay and by the mode whose hold check is the tighter one there, with the
# cell count and the worst slacks of every scene. Run through the flow's
# make with HOLD_REPORT_STAGE and HOLD_REPORT_PARASITICS set; any line of a
# timing report that does not parse ends the run with an error. Only the
# routed stage with extraction gives the slacks of the flow's final
# report. Before routing the estimates of a reloaded database missed the
# flow's own by up to 64 ps of setup, so there only the counts hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_REPORT_STAGE).odb $::env(HOLD_REPORT_STAGE).sdc
source [file dirname [info script]]/shift_mode.tcl

switch $::env(HOLD_REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$::env(HOLD_REPORT_STAGE)_hold.spef
    write_spef $spef
    read_spef $spef
  }
  default { utl::error FLW 960 "Unknown parasitics $::env(HOLD_REPORT_PARASITICS)." }
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(HOLD_REPORT_STAGE)_hold.rpt w]
proc line { text } {
  upvar #0 report report
  puts $report $text
  puts $text
}

line "Hold buffers of $::env(HOLD_REPORT_STAGE), parasitics by $::env(HOLD_REPORT_PARASITICS), times in ps"

# CELLS
# Fill, decap and tap cells are physical only and are not counted.
set cells 0
set macros 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
  } elseif { [$master getType] == "CORE" && ![regexp {^(DECAP|FILLER)} [$master getName]] } {
    incr cells
    set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
line [format "cells %d and %d macros, %.1f um2 of cells without fill, decap and tap cells" \
  $cells $macros $cell_area]

# ENDPOINT SLACKS BY SCENE
# One line per endpoint from the end-format report of each scene
proc scene_slacks { scene kind args } {
  set slacks [dict create]
  with_output_to_variable text [list report_checks -path_delay $kind -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 {*}$args]
  foreach row [split $text "\n"] {
    set row [string trim $row]
    if { $row == "" || [regexp {^(min|max)_delay/(hold|setup) group } $row]
         || [regexp {^Required\s+Actual$} $row] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $row]
         || [regexp {^-+$} $row] || $row == "No paths found." } {
      continue
    }
    if { ![regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
           $row -> pin required arrival slack] } {
      utl::error FLW 961 "Unparsed line in the $kind report of $scene: $row"
    }
    if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

set mode_scenes [dict create func {} shift {}]
foreach scene [sta::scenes] {
  set name [$scene name]
  dict lappend mode_scenes [expr { [string match "shift_*" $name] ? "shift" : "func" }] $name
}
foreach mode {func shift} {
  if { [llength [dict get $mode_scenes $mode]] == 0 } {
    utl::error FLW 962 "No scene of mode $mode."
  }
}

set hold_by_mode [dict create]
line ""
line [format "%-12s %12s %12s %10s" scene "worst setup" "worst hold" endpoints]
foreach mode {func shift} {
  set merged [dict create]
  foreach scene [dict get $mode_scenes $mode] {
    set hold [scene_slacks $scene min]
    set setup [scene_slacks $scene max]
    if { [dict size $hold] == 0 || [dict size $setup] == 0 } {
      utl::error FLW 963 "No timed endpoint in scene $scene."
    }
    line [format "%-12s %12.1f %12.1f %10d" $scene [tcl::mathfunc::min {*}[dict values $setup]] \
      [tcl::mathfunc::min {*}[dict values $hold]] [dict size $hold]]
    dict for { pin slack } $hold {
      if { ![dict exists $merged $pin] || $slack < [dict get $merged $pin] } {
        dict set merged $pin $slack
      }
    }
  }
  dict set hold_by_mode $mode $merged
}

# HOLD BUFFERS
# The repair names its hold buffers hold<n>. Each is followed through
# further buffers to the pins that it delays.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc delayed_pins { inst } {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend found [list other [$bterm getName] "port [$bterm getName]"]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [is_buffer $load] } {
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      if { [$master isBlock] } {
        set kind sram
      } elseif { [regexp {^SDF} [$master getName]] && $pin == "SI" } {
        set kind scan
      } elseif { [regexp {^(SDF|DFF)} [$master getName]] && $pin == "D" } {
        set kind data
      } else {
        set kind other
      }
      # The timing reports print names without the escapes of the database
      lappend found [list $kind "[string map {\\ {}} [$load getName]]/$pin" "[$master getName]/$pin"]
    }
  }
  return $found
}

# Tighter mode on the paths through a pin, for buffers in front of logic
proc through_mode { pin } {
  upvar #0 mode_scenes mode_scenes
  set worst [dict create]
  foreach mode {func shift} {
    foreach scene [dict get $mode_scenes $mode] {
      foreach slack [dict values [scene_slacks $scene min -through $pin]] {
        if { ![dict exists $worst $mode] || $slack < [dict get $worst $mode] } {
          dict set worst $mode $slack
        }
      }
    }
  }
  if { [dict size $worst] == 0 } {
    return untimed
  } elseif { [dict size $worst] == 1 } {
    return [dict keys $worst]
  }
  set difference [expr { [dict get $worst shift] - [dict get $worst func] }]
  return [expr { abs($difference) <= 1.0 ? "equal" : ($difference < 0 ? "shift" : "func") }]
}

set kinds {scan data sram other mixed}
set modes {func shift equal untimed}
set counts [dict create]
foreach kind $kinds {
  foreach mode $modes {
    dict set counts $kind $mode 0
  }
}
set masters [dict create]
set other_pins [dict create]
set hold_buffers 0
foreach inst [$block getInsts] {
  if { ![regexp {^hold\d+$} [$inst getName]] } {
    continue
  }
  incr hold_buffers
  dict incr masters [[$inst getMaster] getName]
  set pins [delayed_pins $inst]
  set pin_kinds [lsort -unique [lmap entry $pins { lindex $entry 0 }]]
  set kind [expr { [llength $pin_kinds] == 1 ? [lindex $pin_kinds 0] : "mixed" }]
  if { $kind in {other mixed} } {
    foreach entry $pins {
      dict incr other_pins [lindex $entry 2]
    }
  }

  # Tighter mode at the pins that the buffer delays, equal within 1 ps
  set worst [dict create]
  foreach mode {func shift} {
    foreach entry $pins {
      set pin [lindex $entry 1]
      if { [dict exists $hold_by_mode $mode $pin] } {
        set slack [dict get $hold_by_mode $mode $pin]
        if { ![dict exists $worst $mode] || $slack < [dict get $worst $mode] } {
          dict set worst $mode $slack
        }
      }
    }
  }
  if { [dict exists $worst func] && [dict exists $worst shift] } {
    set difference [expr { [dict get $worst shift] - [dict get $worst func] }]
    set mode [expr { abs($difference) <= 1.0 ? "equal" : ($difference < 0 ? "shift" : "func") }]
  } elseif { [dict exists $worst func] } {
    set mode func
  } elseif { [dict exists $worst shift] } {
    set mode shift
  } else {
    set mode [through_mode [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
  }
  dict set counts $kind $mode [expr { [dict get $counts $kind $mode] + 1 }]
}

line ""
line "hold buffers $hold_buffers"
line [format "%-8s %8s %8s %8s %8s %8s" endpoint func shift equal untimed total]
foreach kind $kinds {
  set row [lmap mode $modes { dict get $counts $kind $mode }]
  line [format "%-8s %8d %8d %8d %8d %8d" $kind {*}$row [tcl::mathop::+ {*}$row]]
}
line ""
line "hold buffer cells"
foreach { master count } [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  line [format "  %-28s %8d" $master $count]
}
if { [dict size $other_pins] > 0 } {
  line ""
  line "pins behind buffers of kind other or mixed"
  foreach { pin count } [lsort -stride 2 -index 1 -integer -decreasing $other_pins] {
    line [format "  %-28s %8d" $pin $count]
  }
}
close $report
