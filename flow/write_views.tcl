set step $::env(VIEWS_STEP)

# PARASITICS
# This step runs in OpenROAD on the DEF, with the rules and cut resistances
# of the sign-off extraction, so that the SPEF is the one that sign-off timed.
if { $step eq "parasitics" } {
  foreach lef $::env(VIEWS_LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)

  # The technology LEF gives no cut resistance, and extraction would take
  # every via as a short. The platform's figures are in kilohms.
  set tech [ord::get_db_tech]
  set cuts 0
  set rc_file [open $::env(VIEWS_RC_FILE)]
  foreach line [split [read $rc_file] \n] {
    if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms] } {
      [$tech findLayer $cut] setResistance [expr { $kilohms * 1000.0 }]
      incr cuts
    }
  }
  close $rc_file
  if { $cuts == 0 } {
    error "$::env(VIEWS_RC_FILE) gives no cut resistance"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
}

# ABSTRACT
if { $step eq "abstract" } {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # The grid's pins are its M9 straps. The straps of the layer below are
  # added to the same pins, so that the top can join the grid on either
  # layer. The database is not written back.
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set pin_layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set below [$tech findRoutingLayer [expr { [$pin_layer getRoutingLevel] - 1 }]]
    set added 0
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] ne $below || [$wire getWireShapeType] ne "STRIPE" } {
          continue
        }
        odb::dbBox_create $bpin $below [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr added
      }
    }
    if { $added == 0 } {
      error "[$bterm getName] has no strap on [$below getName]"
    }
    puts "[$bterm getName]: $added straps on [$below getName] added to the pins on [$pin_layer getName]"
  }

  write_abstract_lef {*}$::env(VIEWS_ABSTRACT_ARGS) $::env(VIEWS_LEF)
}

# TIMING MODEL
# Each call loads one corner only. With two corners in one session, the model
# of the fast corner is written with the clock-to-output of the slow one.
if { $step eq "model" } {
  foreach liberty $::env(VIEWS_LIBERTY_FILES) {
    read_liberty $liberty
  }
  read_db $::env(VIEWS_ODB)

  # The port budgets in the constraints count from the registers' mean clock
  # arrival, which is measured only once the tree is marked as built.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)

  report_worst_slack -max
  report_worst_slack -min

  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] \
    $::env(VIEWS_LIBERTY)
}

# OUTPUT ARC MARGINS
# The chip's timer loads the driver of each clock pin with the model's lumped
# pin capacitance, where the flat netlist puts the clock net's resistance in
# front of that capacitance. Every clocked output therefore arrives a few
# picoseconds later at the chip than in the netlist, which is safe for setup
# and unsafe for hold. The hand-off model is the written one with its early
# output arcs moved earlier, and its late output arcs later where needed, by
# the worst excess in the read-back of the written model, rounded up to the
# next 0.1 ps. The excess is divided by the derate that the read-back applied,
# because the chip derates the moved tables too.
if { $step eq "margin" } {
  set table [open $::env(VIEWS_COMPARISON)]
  set rows [split [string trim [read $table]] \n]
  close $table
  set columns [split [lindex $rows 0] \t]
  set needed {port netlist_late model_late model_late_underated netlist_early model_early model_early_underated}
  foreach column $needed {
    if { $column ni $columns } {
      error "$::env(VIEWS_COMPARISON) has no column $column"
    }
  }
  if { [llength $rows] < 2 } {
    error "$::env(VIEWS_COMPARISON) compares no output"
  }

  set excess [dict create early 0.0 late 0.0]
  set excess_port [dict create early - late -]
  foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    if { [llength $fields] != [llength $columns] } {
      error "$::env(VIEWS_COMPARISON): cannot read the line \"$row\""
    }
    foreach column $columns value $fields {
      if { $column ne "port" && ![string is double -strict $value] } {
        error "$::env(VIEWS_COMPARISON): $column is \"$value\" in the line \"$row\""
      }
      set $column $value
    }
    set table_excess [dict create \
      early [expr { ($model_early - $netlist_early) * $model_early_underated / $model_early }] \
      late [expr { ($netlist_late - $model_late) * $model_late_underated / $model_late }]]
    foreach side {early late} {
      if { [dict get $table_excess $side] > [dict get $excess $side] } {
        dict set excess $side [dict get $table_excess $side]
        dict set excess_port $side $port
      }
    }
  }
  set shift [dict create]
  foreach side {early late} {
    set worst [dict get $excess $side]
    dict set shift $side [expr { $worst > 0 ? (floor($worst * 10.0) + 1) / 10.0 : 0.0 }]
    puts [format "%s output arcs: worst excess %.3f ps (%s), tables moved by %.1f ps" \
      $side $worst [dict get $excess_port $side] [dict get $shift $side]]
  }

  set raw [open $::env(VIEWS_RAW_LIBERTY)]
  set lines [split [read $raw] \n]
  close $raw
  if { [lsearch -glob $lines {*Early times stand in the groups with an sdf_cond*}] < 0 } {
    error "$::env(VIEWS_RAW_LIBERTY) does not mark its early groups with an sdf_cond"
  }

  # Groups open and close on lines of their own in the written model.
  set groups {}
  set moved [dict create early 0 late 0]
  set output_lines {}
  foreach line $lines {
    if { [regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group argument] } {
      lappend groups [dict create group $group]
      if { $group in {cell_rise cell_fall} && [llength $groups] >= 3 } {
        set timing [lindex $groups end-1]
        set direction ""
        foreach outer [lreverse [lrange $groups 0 end-2]] {
          if { [dict exists $outer direction] } {
            set direction [dict get $outer direction]
            break
          }
        }
        if { [dict get $timing group] eq "timing" && $direction eq "output" } {
          set side [expr { [dict exists $timing sdf_cond] ? "early" : "late" }]
          lset groups end [dict replace [lindex $groups end] side $side]
          dict incr moved $side
        }
      }
    } elseif { [regexp {^\s*\}\s*$} $line] } {
      set groups [lrange $groups 0 end-1]
    } elseif { [regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> attribute value] && [llength $groups] } {
      lset groups end [dict replace [lindex $groups end] $attribute $value]
    } elseif { [llength $groups] && [dict exists [lindex $groups end] side] && [string match {*"*} $line]
               && [dict get $shift [dict get [lindex $groups end] side]] > 0 } {
      set offset [dict get $shift [dict get [lindex $groups end] side]]
      if { [dict get [lindex $groups end] side] eq "early" } {
        set offset [expr { -$offset }]
      }
      set edited ""
      set start 0
      foreach {first last} [concat {*}[regexp -all -indices -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line]] {
        append edited [string range $line $start [expr { $first - 1 }]]
        append edited [format %.3f [expr { [string range $line $first $last] + $offset }]]
        set start [expr { $last + 1 }]
      }
      set line "$edited[string range $line $start end]"
    }
    lappend output_lines $line
  }
  if { [llength $groups] } {
    error "$::env(VIEWS_RAW_LIBERTY) ends inside a group"
  }
  if { [dict get $moved early] == 0 || [dict get $moved early] != [dict get $moved late] } {
    error "$::env(VIEWS_RAW_LIBERTY) has [dict get $moved early] early and [dict get $moved late] late output tables"
  }
  puts "output tables: [dict get $moved early] early, [dict get $moved late] late"

  set note [format "Early output arcs %.1f ps earlier and late output arcs %.1f ps later than written, by flow/write_views.tcl" \
    [dict get $shift early] [dict get $shift late]]
  set index [lsearch -regexp $output_lines {^\s*comment\s*:}]
  if { $index < 0 } {
    error "$::env(VIEWS_RAW_LIBERTY) has no library comment"
  }
  lset output_lines $index "  comment : \"$note\";"

  set output [open $::env(VIEWS_LIBERTY) w]
  puts -nonewline $output [join $output_lines \n]
  close $output
}

# CHIP CONSTRAINTS
# The mode's constraints are copied with each mean clock arrival replaced by
# the register clock pin nearest that mean at every corner, so that the copy
# sources nothing and runs in any SDC reader.
if { $step eq "constraints" } {
  define_corners {*}$::env(VIEWS_CORNERS)
  foreach corner $::env(VIEWS_CORNERS) {
    foreach liberty $::env(VIEWS_LIBERTY_FILES_$corner) {
      read_liberty -corner $corner $liberty
    }
  }
  read_db $::env(VIEWS_ODB)
  foreach corner $::env(VIEWS_CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODE_SDC)

  set mode_file [open $::env(VIEWS_MODE_SDC)]
  set text [read $mode_file]
  close $mode_file

  set header [list \
    "# Written by flow/write_views.tcl from $::env(VIEWS_MODE_SDC) and the routed" \
    "# database. Port budgets count from the register clock pin whose clock" \
    "# arrival is nearest the mean over the registers at every corner:"]
  foreach clock [lsort -unique [regexp -all -inline {at_mean_arrival\s+[^\s\]]+} $text]] {
    set clock [lindex $clock 1]
    set pin [lindex [at_mean_arrival $clock] end]
    set name [get_full_name $pin]

    # Midway between early and late arrival, as the mean counts it
    set offsets {}
    foreach corner $::env(VIEWS_CORNERS) {
      with_output_to_variable arrival [list report_arrival -scene $corner -digits 6 $pin]
      if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late] } {
        error "no rising arrival of $clock at $name in scene $corner"
      }
      set offset [expr { ($early + $late) / 2.0 - [mean_clock_arrival $clock $corner] }]
      lappend offsets [format "%s %+.2f ps" $corner $offset]
    }
    lappend header "#   $clock: $name ([join $offsets {, }])"
    puts "$clock: $name ([join $offsets {, }])"

    # The words are written out wherever the mode's file expands them, so
    # that the copy holds plain SDC commands.
    set words "-clock $clock -reference_pin \[get_pins {$name}\]"
    foreach {line variable} [regexp -all -inline -line "^\[ \t\]*set\[ \t\]+(\\w+)\[ \t\]+\\\[at_mean_arrival $clock\\\]\[ \t\]*$" $text] {
      set text [string map [list "$line\n" "" "{*}\$$variable" $words] $text]
    }
    set text [string map [list "{*}\[at_mean_arrival $clock\]" $words] $text]
  }

  # The tree is built in the netlist that these constraints go with.
  set text [regsub -all -line {^[ \t]*source[ \t]+\S+[ \t]*$} $text "set_propagated_clock \[all_clocks\]"]
  foreach word {source at_mean_arrival mean_clock_arrival} {
    if { [regexp -line "^\[^#\]*\\m$word\\M" $text line] } {
      error "the delivered constraints still hold: $line"
    }
  }

  set output [open $::env(VIEWS_CHIP_SDC) w]
  puts $output [join $header \n]
  puts $output ""
  puts -nonewline $output $text
  close $output
}
