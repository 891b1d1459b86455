set step $::env(READBACK_STEP)
set design $::env(READBACK_DESIGN)

# Latest and earliest clocked arrival at a port over both edges, or {} for a
# port that no clock reaches
proc port_arrival { port } {
  with_output_to_variable report [list report_arrival -digits 3 $port]
  set late {}
  set early {}
  foreach {- early_rise late_rise early_fall late_fall} \
    [regexp -all -inline {\) r (\S+):(\S+) f (\S+):(\S+)} $report] {
    foreach time [list $early_rise $early_fall] {
      if { [string is double -strict $time] && ($early eq "" || $time < $early) } {
        set early $time
      }
    }
    foreach time [list $late_rise $late_fall] {
      if { [string is double -strict $time] && ($late eq "" || $time > $late) } {
        set late $time
      }
    }
  }
  return [list $late $early]
}

# NETLIST
# The final netlist is linked against the cell libraries alone and timed with
# the corner's SPEF and the delivered constraints, as a chip team times the
# block flat.
if { $step eq "netlist" } {
  foreach liberty $::env(READBACK_LIBERTY_FILES) {
    read_liberty $liberty
  }
  read_verilog $::env(READBACK_NETLIST)
  if { ![link_design -no_black_boxes $design] } {
    error "$design uses cells that no library holds"
  }
  read_spef $::env(READBACK_SPEF)
  read_sdc $::env(READBACK_SDC)

  report_checks -path_delay max -digits 2
  report_checks -path_delay min -digits 2
  report_tns -digits 2
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "worst slack: setup %.2f ps, hold %.2f ps" $setup $hold]
  if { $setup < 0 || $hold < 0 } {
    error "the netlist misses timing under the delivered constraints"
  }

  # Ports and output arrivals, for the read-back of the abstract and models
  if { [info exists ::env(READBACK_PORTS)] } {
    set table [open $::env(READBACK_PORTS) w]
    foreach port [get_ports *] {
      set direction [get_property $port direction]
      set arrival {- -}
      if { $direction eq "output" } {
        set arrival [lmap time [port_arrival $port] { expr { $time eq "" ? "-" : $time } }]
      }
      puts $table [join [list [get_full_name $port] $direction {*}$arrival] \t]
    }
    close $table
  }
}

# ABSTRACT AND TIMING MODEL
# A wrapper instantiates the block with every port of the netlist and is
# linked against the abstract and the timing model, beside the cell
# libraries that the chip uses. The model step links the timing model
# alone and only compares its arrivals, for the margins of the views flow.
if { $step in {abstract model} } {
  if { $step eq "abstract" } {
    foreach lef $::env(READBACK_LEF_FILES) {
      read_lef $lef
    }
  }
  foreach liberty $::env(READBACK_LIBERTY_FILES) {
    read_liberty $liberty
  }

  set table [open $::env(READBACK_PORTS)]
  set ports {}
  foreach line [split [string trim [read $table]] \n] {
    lassign [split $line \t] name direction late early
    dict set ports $name [list $direction $late $early]
  }
  close $table

  # WRAPPER
  set buses {}
  set directions {}
  dict for {name fields} $ports {
    if { [regexp {^(.+)\[(\d+)\]$} $name -> base index] } {
      dict lappend buses $base $index
      dict set directions $base [lindex $fields 0]
    } else {
      dict set buses $name {}
      dict set directions $name [lindex $fields 0]
    }
  }
  set declarations {}
  set connections {}
  foreach base [lsort [dict keys $buses]] {
    set indices [lsort -integer [dict get $buses $base]]
    set range ""
    if { [llength $indices] } {
      if { [lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices] } {
        error "$base has gaps in its bits"
      }
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper [open $::env(READBACK_WRAPPER) w]
  puts $wrapper "// Chip-side instance of $design, written by flow/read_back_views.tcl from the netlist's ports"
  puts $wrapper "module ${design}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper ""
  puts $wrapper "  $design u_block ("
  puts $wrapper [join $connections ",\n"]
  puts $wrapper "  );"
  puts $wrapper "endmodule"
  close $wrapper

  read_verilog $::env(READBACK_WRAPPER)
  link_design ${design}_wrapper
}

if { $step eq "abstract" } {
  # PINS
  # Every signal pin of the abstract is wired, has the netlist's direction
  # and lies on an edge of the outline.
  set block [ord::get_db_block]
  set instance [$block findInst u_block]
  set master [$instance getMaster]
  set model [get_lib_cells -of_objects [get_cells u_block]]
  puts "abstract [$master getName]: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
  puts "timing model [get_full_name $model]"
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  set signals 0
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if { [$mterm getSigType] in {POWER GROUND} } {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      puts "supply pin $name: [join [lmap {layer count} $layers { list $count on $layer }] {, }]"
      continue
    }
    incr signals
    if { ![dict exists $ports $name] } {
      error "the abstract has pin $name, which the netlist lacks"
    }
    if { [$iterm getNet] eq "NULL" } {
      error "pin $name of the abstract is not wired"
    }
    set direction [string tolower [$mterm getIoType]]
    if { $direction ne [lindex [dict get $ports $name] 0] } {
      error "pin $name is $direction in the abstract and [lindex [dict get $ports $name] 0] in the netlist"
    }
    if { [get_lib_pins -quiet [get_full_name $model]/$name] eq "" } {
      error "the timing model lacks pin $name"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set side ""
    if { [$box xMin] <= 0 } {
      set side west
    } elseif { [$box xMax] >= $width } {
      set side east
    } elseif { [$box yMin] <= 0 } {
      set side south
    } elseif { [$box yMax] >= $height } {
      set side north
    } else {
      error "pin $name does not reach an edge of the outline"
    }
    dict incr sides "$side [[$box getTechLayer] getName]"
  }
  if { $signals != [dict size $ports] } {
    error "the abstract has $signals signal pins and the netlist [dict size $ports] ports"
  }
  dict for {side count} $sides {
    puts "signal pins on the $side edge: $count"
  }

  # OBSTRUCTIONS
  # Every point of a half-micron grid inside the edge band must lie under an
  # obstruction on each routing layer that the block uses.
  set margin [ord::microns_to_dbu $::env(READBACK_EDGE_DETAIL)]
  set step_dbu [ord::microns_to_dbu 0.5]
  set columns [expr { ($width - 2 * $margin) / $step_dbu }]
  set rows [expr { ($height - 2 * $margin) / $step_dbu }]
  foreach layer $::env(READBACK_BLOCKED_LAYERS) {
    array unset covered
    foreach box [$master getObstructions] {
      if { [[$box getTechLayer] getName] ne $layer } {
        continue
      }
      set first_column [expr { max(0, int(ceil(double([$box xMin] - $margin) / $step_dbu))) }]
      set last_column [expr { min($columns, int(floor(double([$box xMax] - $margin) / $step_dbu))) }]
      set first_row [expr { max(0, int(ceil(double([$box yMin] - $margin) / $step_dbu))) }]
      set last_row [expr { min($rows, int(floor(double([$box yMax] - $margin) / $step_dbu))) }]
      for { set column $first_column } { $column <= $last_column } { incr column } {
        for { set row $first_row } { $row <= $last_row } { incr row } {
          set covered($column,$row) 1
        }
      }
    }
    set open [expr { ($columns + 1) * ($rows + 1) - [array size covered] }]
    puts "obstruction on $layer: [array size covered] of [expr { ($columns + 1) * ($rows + 1) }] grid points"
    if { $open > 0 } {
      error "$open grid points inside the outline are free on $layer"
    }
  }
}

# CLOCK-TO-OUTPUT
# The delivered constraints are read with their reference pins left out,
# because those pins lie inside the block, and each output's arrival is
# compared with the flat netlist's at the same corner: first with the
# constraints' derates on the model's arcs, then without them. A margin is
# positive on the safe side, where the model's late arrival is no earlier and
# its early arrival no later than the netlist's. With the derates, every
# margin of the delivered model must be positive or zero.
if { $step in {abstract model} } {
  set sdc_file [open $::env(READBACK_SDC)]
  set text [read $sdc_file]
  close $sdc_file
  set text [regsub -all {\s*-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text ""]
  eval $text

  set outputs [lsort [dict keys [dict filter $ports script {name fields} { expr { [lindex $fields 0] eq "output" } }]]]
  set model_arrivals {}
  set unsafe {}
  foreach derated {1 0} {
    if { !$derated } {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    set least [dict create late {} "late port" - early {} "early port" -]
    set compared 0
    foreach name $outputs {
      lassign [dict get $ports $name] direction flat_late flat_early
      lassign [port_arrival [get_ports $name]] late early
      if { ($late eq "") != ($flat_late eq "-") } {
        error "$name has a clocked arrival in only one of the netlist and the model"
      }
      if { $late eq "" } {
        continue
      }
      incr compared
      dict lappend model_arrivals $name $late $early
      foreach {side margin} [list late [expr { $late - $flat_late }] early [expr { $flat_early - $early }]] {
        if { [dict get $least $side] eq "" || $margin < [dict get $least $side] } {
          dict set least $side $margin
          dict set least "$side port" $name
        }
        if { $derated && $margin < 0 } {
          lappend unsafe [format "%s %s arrival %.3f ps beyond the netlist's" $name $side [expr { -$margin }]]
        }
      }
    }
    if { $compared == 0 } {
      error "no output of the model has a clocked arrival"
    }
    puts [format "model %s derates against the netlist, %d outputs: least late margin %+.2f ps (%s), least early margin %+.2f ps (%s)" \
      [expr { $derated ? "with" : "without" }] $compared \
      [dict get $least late] [dict get $least "late port"] [dict get $least early] [dict get $least "early port"]]
  }
  puts "outputs that no clock reaches: [expr { [llength $outputs] - $compared }]"

  set table [open $::env(READBACK_COMPARISON) w]
  puts $table [join {port netlist_late model_late model_late_underated netlist_early model_early model_early_underated} \t]
  dict for {name times} $model_arrivals {
    lassign [dict get $ports $name] direction flat_late flat_early
    lassign $times late early plain_late plain_early
    puts $table [join [list $name $flat_late $late $plain_late $flat_early $early $plain_early] \t]
  }
  close $table

  foreach line $unsafe {
    puts "on the unsafe side with derates: $line"
  }
  if { $step eq "abstract" && [llength $unsafe] } {
    error "timing model arrivals on the unsafe side of the netlist: [llength $unsafe]"
  }
}
