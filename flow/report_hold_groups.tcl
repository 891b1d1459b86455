# HOLD CELLS BY CAUSE
# Groups the hold cells of a saved stage by the path that each one fixes:
# the worst hold path through the cell's output over every scene of both
# modes. A path is sorted by its start (input port, register of a unit),
# its end (register, SRAM pin, clock gate, output port), whether it is a
# scan shift hop, whether it crosses between units and whether its two
# registers sit behind different clock gates. For each path the report
# splits the delay that it needs without its hold cells into clock skew
# and short data path. Run through the flow's make (hold-groups) with
# HOLD_REPORT_STAGE and HOLD_REPORT_PARASITICS set. A report line that does
# not parse ends the run with an error.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_REPORT_STAGE).odb $::env(HOLD_REPORT_STAGE).sdc
source [file dirname [info script]]/shift_mode.tcl
source [file dirname [info script]]/hold_paths.tcl

switch $::env(HOLD_REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef { read_spef $::env(RESULTS_DIR)/$::env(HOLD_REPORT_STAGE).spef }
  default { utl::error FLW 980 "Unknown parasitics $::env(HOLD_REPORT_PARASITICS)." }
}

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set stem $::env(REPORTS_DIR)/$::env(HOLD_REPORT_STAGE)_hold_groups
set report [open $stem.rpt w]
set cell_list [open $stem.tsv w]
proc line { text } {
  puts $::report $text
  puts $text
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# CLOCK GROUPS
# The clock gate behind a register's clock pin, through buffers and
# inverters, or the clock port for a register without a gate
proc clock_group { inst } {
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk} } {
      set clock_iterm $iterm
      break
    }
  }
  if { $clock_iterm == "" } {
    return none
  }
  set net [$clock_iterm getNet]
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] ungated"
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [string map {\\ {}} [$driver_inst getName]]
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      break
    }
    set net "NULL"
    foreach input [$driver_inst getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return none
}

# Kind of a path's end pin
proc end_kind { pin } {
  if { [$pin is_top_level_port] } {
    return output
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set name [[$pin liberty_port] name]
  if { [[$inst getMaster] isBlock] } {
    return sram
  } elseif { [string match ICG* $master] } {
    return gate
  } elseif { [regexp {^SDF} $master] && $name == "SI" } {
    return scan
  } elseif { [regexp {^(DLL|DHL)} $master] && [string match scan_lockup_* [$inst getName]] } {
    return scan
  }
  return data
}

# Early clock arrival (ps) at the register that launches a path
proc launch_arrival { inst clock scene } {
  set master [[$inst getMaster] getName]
  set pin_name [expr { [[$inst getMaster] isBlock] ? "clk" : "CLK" }]
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/$pin_name"]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  # Latches open on the falling edge at the pin
  set edge [expr { [regexp {^DLL} $master] ? "fall" : "rise" }]
  return [hold_parse_arrival $text $clock $edge]
}

set scene_mode [dict create]
foreach scene [sta::scenes] {
  dict set scene_mode [$scene name] [expr { [string match "shift_*" [$scene name]] ? "shift" : "func" }]
}

# HOLD CELLS
set pattern {^(hold|port_hold)\d+$}
set hold_cells {}
foreach inst [$block getInsts] {
  if { [regexp $pattern [$inst getName]] } {
    lappend hold_cells $inst
  }
}

puts $cell_list [join {cell master area group mode scene slack start end start_unit end_unit start_group
  end_group launch capture skew hold_delay need} "\t"]

set groups {
  "scan input port" "input port" "output port" "SRAM input" "scan hop, same clock group"
  "scan hop, other clock group" "clock gate enable" "crossing between units"
  "within a unit, other clock group" "within a unit, same clock group" "untimed"
}
foreach group $groups {
  foreach field {cells area func shift equal skew_caused spare skew need slack} {
    dict set totals $group $field 0
  }
}
set unit_pairs [dict create]
set group_pairs [dict create]

foreach inst $hold_cells {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]

  # Worst hold path through the cell, and the worst slack of each mode
  set worst ""
  set mode_slack [dict create]
  foreach scene [dict keys $scene_mode] {
    foreach end [find_timing_paths -through $output -path_delay min -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [ps [$end slack]]
      set mode [dict get $scene_mode $scene]
      if { ![dict exists $mode_slack $mode] || $slack < [dict get $mode_slack $mode] } {
        dict set mode_slack $mode $slack
      }
      if { $worst == "" || $slack < [lindex $worst 1] } {
        set worst [list $end $slack $scene]
      }
    }
  }
  if { $worst == "" } {
    set group untimed
    dict set totals $group cells [expr { [dict get $totals $group cells] + 1 }]
    dict set totals $group area [expr { [dict get $totals $group area] + $area }]
    puts $cell_list [join [list $name [$master getName] $area $group - - - - - - - - - - - - - -] "\t"]
    continue
  }
  lassign $worst end slack scene
  set mode [dict get $scene_mode $scene]
  if { [dict size $mode_slack] == 2 } {
    set difference [expr { [dict get $mode_slack shift] - [dict get $mode_slack func] }]
    set mode [expr { abs($difference) <= 1.0 ? "equal" : ($difference < 0 ? "shift" : "func") }]
  }

  # Ends of the path
  set start [$end startpoint]
  set finish [$end endpoint]
  set clock [get_property [$end startpoint_clock] name]
  set points [$end points]
  if { [$start is_top_level_port] } {
    set start_unit port
    set start_group "[get_full_name $start] port"
    # A port launches at its input delay, counted from the reference register
    set launch [ps [[lindex $points 0] arrival]]
  } else {
    set start_inst [sta::sta_to_db_inst [$start instance]]
    set start_unit [hold_unit [$start_inst getName]]
    set start_group [clock_group $start_inst]
    set launch [launch_arrival $start_inst $clock $scene]
  }
  set kind [end_kind $finish]
  if { $kind == "output" } {
    set end_unit port
    set end_group "[get_full_name $finish] port"
  } else {
    set end_inst [sta::sta_to_db_inst [$finish instance]]
    set end_unit [hold_unit [$end_inst getName]]
    set end_group [clock_group $end_inst]
  }

  # Delay of the hold cells on the path, and the delay that the path
  # lacks without them for the flow's margin. Effective skew is the late
  # capture arrival with the common-path credit, less the early launch
  # arrival, derates included.
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if { $previous != "" && [$pin is_driver] && ![$pin is_top_level_port]
         && [regexp $pattern [get_full_name [$pin instance]]] } {
      set hold_delay [expr { $hold_delay + [ps [$point arrival]] - [ps [$previous arrival]] }]
    }
    set previous $point
  }
  set capture [ps [$end target_clk_arrival]]
  set skew [expr { $capture + [ps [$end crpr]] - $launch }]
  set need [expr { $margin - ($slack - $hold_delay) }]
  # Skew caused: the path would keep the margin without its hold cells if
  # both registers saw the clock at the same time.
  set skew_caused [expr { $skew > 0 && $need - $skew <= 0 }]

  if { [$start is_top_level_port] } {
    set group [expr { [string match $::env(SCAN_INPUT_PORTS) [get_full_name $start]] ? "scan input port" : "input port" }]
  } elseif { $kind == "output" } {
    set group "output port"
  } elseif { $kind == "sram" } {
    set group "SRAM input"
  } elseif { $kind == "scan" } {
    set group [expr { $start_group == $end_group ? "scan hop, same clock group" : "scan hop, other clock group" }]
  } elseif { $kind == "gate" } {
    set group "clock gate enable"
  } elseif { $start_unit != $end_unit } {
    set group "crossing between units"
    dict incr unit_pairs "$start_unit -> $end_unit"
  } elseif { $start_group != $end_group } {
    set group "within a unit, other clock group"
  } else {
    set group "within a unit, same clock group"
  }
  if { $start_group != $end_group && $kind != "output" && ![$start is_top_level_port] } {
    dict incr group_pairs "$start_group -> $end_group"
  }

  foreach { field value } [list cells 1 area $area func [expr { $mode == "func" }] shift [expr { $mode == "shift" }] \
                             equal [expr { $mode == "equal" }] skew_caused $skew_caused \
                             spare [expr { $need <= 0 }] \
                             skew $skew need $need slack $slack] {
    dict set totals $group $field [expr { [dict get $totals $group $field] + $value }]
  }
  puts $cell_list [join [list $name [$master getName] [format %.4f $area] $group $mode $scene [format %.1f $slack] \
    [get_full_name $start] [get_full_name $finish] $start_unit $end_unit $start_group $end_group \
    [format %.1f $launch] [format %.1f $capture] [format %.1f $skew] [format %.1f $hold_delay] [format %.1f $need]] "\t"]
}
close $cell_list

# TABLES
line "Hold cells of $::env(HOLD_REPORT_STAGE) by the worst hold path through each, parasitics by $::env(HOLD_REPORT_PARASITICS)"
line ""
line [format "%-12s %12s %12s %10s %12s %10s" scene "worst setup" "setup TNS" failing "worst hold" failing]
foreach scene [dict keys $scene_mode] {
  set row [list $scene]
  foreach kind {max min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set slack [ps [$end slack]]
      set total [expr { $total + $slack }]
      incr failing
    }
    foreach end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      if { $worst == "" || [ps [$end slack]] < $worst } {
        set worst [ps [$end slack]]
      }
    }
    if { $worst == "" } {
      utl::error FLW 981 "No timed $kind path in scene $scene."
    }
    if { $kind == "max" } {
      lappend row $worst $total $failing
    } else {
      lappend row $worst $failing
    }
  }
  line [format "%-12s %12.1f %12.1f %10d %12.1f %10d" {*}$row]
}
line ""
line "[llength $hold_cells] hold cells"
line "Times in ps. Need: delay that the path lacks without its hold cells for the $margin ps margin."
line "Skew: late capture clock arrival with the common-path credit, less the early launch arrival, derates included."
line "Skew caused: the path would keep the margin without hold cells at zero skew."
line ""
line [format "%-34s %6s %9s %5s %5s %5s %8s %6s %7s %7s %7s" group cells "area um2" func shift equal "by skew" spare skew need slack]
set all_cells 0
set all_area 0.0
foreach group $groups {
  set cells [dict get $totals $group cells]
  if { $cells == 0 } {
    continue
  }
  incr all_cells $cells
  set all_area [expr { $all_area + [dict get $totals $group area] }]
  if { $group == "untimed" } {
    line [format "%-34s %6d %9.2f" $group $cells [dict get $totals $group area]]
    continue
  }
  line [format "%-34s %6d %9.2f %5d %5d %5d %8d %6d %7.1f %7.1f %7.1f" $group $cells [dict get $totals $group area] \
    [dict get $totals $group func] [dict get $totals $group shift] [dict get $totals $group equal] \
    [dict get $totals $group skew_caused] [dict get $totals $group spare] \
    [expr { [dict get $totals $group skew] / $cells }] [expr { [dict get $totals $group need] / $cells }] \
    [expr { [dict get $totals $group slack] / $cells }]]
}
line [format "%-34s %6d %9.2f" total $all_cells $all_area]
line "(func, shift, equal: the mode with the tighter hold slack at the cell, equal within 1 ps; spare: cells"
line "on a path that keeps the margin without its hold cells; skew, need and slack are means over the group)"

line ""
line "crossings between units, most cells first"
foreach { pair count } [lrange [lsort -stride 2 -index 1 -integer -decreasing $unit_pairs] 0 29] {
  line [format "  %-60s %6d" $pair $count]
}
line ""
line "pairs of clock groups on register paths, most cells first"
foreach { pair count } [lrange [lsort -stride 2 -index 1 -integer -decreasing $group_pairs] 0 29] {
  line [format "  %-80s %6d" $pair $count]
}
close $report
