# SCAN STITCH
# The scan flops are cut into as many chains as there are scan_in ports,
# with lengths that differ by one at most. A shift hop between flops on
# different branches of the clock tree carries that skew into its hold
# check, so the order follows the clock gates. The flops of one gate stay
# together on a short path through them, so that flops that the tree
# builder will put under one leaf buffer are mostly neighbours. The groups
# follow their gates along a serpentine of twice as many columns as there
# are chains, north in even columns and south in odd ones, so that every
# chain starts and ends near its pins on the south edge. Where a chain
# passes from one clock to another, a lockup latch on the launching clock
# holds the data for half a cycle. Within a chain the smaller domains come
# first, so that every chain ends in the largest domain, the core clock
# against which the scan outputs are timed. No chain ends on the first
# stage of a synchronizer, and none feeds a lockup latch, since that stage
# must drive its second stage alone.

set db [ord::get_db]
set block [ord::get_db_block]

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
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

# Clock gate in front of a clock pin, through buffers and inverters; empty
# for a flop that the clock port drives without a gate
proc clock_gate { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      return $inst
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[input_of $inst] getNet]
    } else {
      break
    }
  }
  return ""
}

# Short path through the flops of one group, from a point where the
# previous group ended toward the flops of the next group: nearest
# neighbour first, then reversals of stretches that shorten it (2-opt), a
# few passes at most. A hop's wire loads the output of the flop that it
# leaves, so a flop flagged as late then takes a near member as its
# successor where that shortens the path with its own hop counted ten
# times. In the path, -1 stands for the previous group and -2 for the
# next one.
proc short_path { members late from_x from_y following } {
  set count [llength $members]
  set remaining {}
  for { set index 0 } { $index < $count } { incr index } {
    lassign [[lindex $members $index] getLocation] x($index) y($index)
    set weight($index) [expr { [lindex $late $index] ? 10 : 1 }]
    set exit($index) 0
    if { [llength $following] > 0 } {
      set exit($index) inf
      foreach inst $following {
        lassign [$inst getLocation] next_x next_y
        set exit($index) [expr { min($exit($index), abs($next_x - $x($index)) + abs($next_y - $y($index))) }]
      }
    }
    lappend remaining $index
  }
  set x(-1) $from_x
  set y(-1) $from_y
  set weight(-1) 1
  set weight(-2) 0

  set path {-1}
  set at -1
  while { [llength $remaining] > 0 } {
    set best 0
    set best_distance inf
    set position 0
    foreach candidate $remaining {
      set distance [span $at $candidate]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set at [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend path $at
  }
  lappend path -2

  set last [expr { [llength $path] - 2 }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $last - 1 } { incr i } {
      set a [lindex $path $i]
      set b [lindex $path $i+1]
      for { set j [expr { $i + 2 }] } { $j <= $last } { incr j } {
        set c [lindex $path $j]
        set d [lindex $path $j+1]
        if { [span $a $c] + [span $b $d] < [span $a $b] + [span $c $d] } {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
          set b [lindex $path $i+1]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }

  # Late flops next to a near member
  for { set late_flop 0 } { $late_flop < $count } { incr late_flop } {
    if { $weight($late_flop) == 1 } {
      continue
    }
    set near {}
    for { set other 0 } { $other < $count } { incr other } {
      if { $other != $late_flop } {
        lappend near [list [span $late_flop $other] $other]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $near] 0 3] {
      set next [lindex $candidate 1]
      set position [lsearch -exact $path $late_flop]
      set before [lindex $path $position-1]
      set after [lindex $path $position+1]
      if { $after == $next } {
        break
      }
      set change [expr { $weight($before) * ([span $before $after] - [span $before $late_flop])
                         - $weight($late_flop) * [span $late_flop $after] }]
      set rest [lreplace $path $position $position]
      set at [lsearch -exact $rest $next]
      set previous [lindex $rest $at-1]
      set change [expr { $change + $weight($previous) * ([span $previous $late_flop] - [span $previous $next])
                         + $weight($late_flop) * [span $late_flop $next] }]
      if { $change < 0 } {
        set path [linsert $rest $at $late_flop]
        break
      }
    }
  }
  return [lmap index [lrange $path 1 end-1] { lindex $members $index }]
}

# Length of a hop inside short_path
proc span { a b } {
  upvar 1 x x y y exit exit
  if { $b == -2 } {
    return $exit($a)
  }
  return [expr { abs($x($a) - $x($b)) + abs($y($a) - $y($b)) }]
}

# Registers and ports in the fan-in of a data pin, through up to four levels
# of logic besides buffers and inverters, and never through another register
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

# SCAN FLOPS AND THEIR DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge] } {
    set port [clock_port [$inst findITerm CLK]]
    if { $port == "" } {
      utl::error FLW 920 "Scan flop [$inst getName] has no clock port behind its clock pin."
    }
    set domain($inst) "$port/$edge"
    lappend flops $inst
  }
}
set flop_count [llength $flops]

set domain_sizes [dict create]
foreach inst $flops {
  dict incr domain_sizes $domain($inst)
}
set domains [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes]
set rank 0
foreach { name size } $domains {
  set domain_rank($name) $rank
  incr rank
  utl::report "Scan domain $name: $size flops"
}

# First stages of synchronizers take data from another clock or from an
# asynchronous input. Holding registers of the crossings are caught too,
# which costs nothing but a place at the end of a chain.
set asynchronous_inputs $::env(SCAN_ASYNC_INPUTS)
foreach inst $flops {
  set first_stage($inst) 0
  foreach source [data_sources [$inst findITerm D]] {
    if { [string match "*dbBTerm*" $source] } {
      if { [$source getName] in $asynchronous_inputs } {
        set first_stage($inst) 1
      }
    } elseif { [info exists domain($source)] && $domain($source) != $domain($inst) } {
      set first_stage($inst) 1
    }
  }
}
set first_stages 0
foreach inst $flops {
  incr first_stages $first_stage($inst)
}
utl::report "Scan stitch: $first_stages flops take data from another clock or an asynchronous input."

# LATE OUTPUTS
# A hop's wire loads the output of the flop that it leaves. Flops whose
# output starts a path with less setup slack than SCAN_HOP_SLACK, by the
# placement's estimate before the stitch, get the shortest hops.
estimate_parasitics -placement
set late_count 0
foreach inst $flops {
  set slack [get_property [get_pins "[$inst getName]/QN"] slack_max]
  set late($inst) [expr { [string is double -strict $slack] && $slack < $::env(SCAN_HOP_SLACK) }]
  incr late_count $late($inst)
}
utl::report "Scan stitch: $late_count flops lead paths with less than $::env(SCAN_HOP_SLACK) ps of setup slack."

# CLOCK GROUPS
# A group is the flops behind one clock gate. Flops without a gate form a
# group of one each, placed where the flop is, since the tree reaches them
# directly.
set groups [dict create]
set gated 0
foreach inst $flops {
  lassign [$inst getLocation] x y
  set gate [clock_gate [$inst findITerm CLK]]
  if { $gate == "" } {
    set key "$domain($inst)/[$inst getName]"
    set anchor($key) [list $x $y]
  } else {
    set key "$domain($inst)/[$gate getName]"
    if { ![dict exists $groups $key] } {
      incr gated
    }
    set anchor($key) [$gate getLocation]
  }
  dict lappend groups $key $inst
  set group($inst) $key
}
utl::report "Scan stitch: [dict size $groups] clock groups, $gated of them behind clock gates."

# Columns of about equal flop counts, by the east-west place of the gates
set by_x {}
dict for { key members } $groups {
  lappend by_x [list [lindex $anchor($key) 0] [lindex $anchor($key) 1] [llength $members] $key]
}
set by_x [lsort -integer -index 0 $by_x]
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*} [$bterm getName]] } {
    incr chain_count
  }
}
set column_count [expr { 2 * $chain_count }]
set column_size [expr { double($flop_count) / $column_count }]
set columns {}
set counted 0
foreach entry $by_x {
  set column [expr { min($column_count - 1, int(($counted + [lindex $entry 2] / 2.0) / $column_size)) }]
  lappend columns [list $column {*}$entry]
  incr counted [lindex $entry 2]
}

# Serpentine over the columns, then a short path through each group from
# where the previous group ended
set keyed {}
foreach column_entry [lsort -integer -index 0 $columns] {
  lassign $column_entry column x y size key
  lappend keyed [list $column [expr { $column % 2 == 0 ? $y : -$y }] $key]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set sequence {}
set core [$block getCoreArea]
set end_x [$core xMin]
set end_y [$core yMin]
for { set index 0 } { $index < [llength $keyed] } { incr index } {
  set members [dict get $groups [lindex $keyed $index 2]]
  set following {}
  if { $index + 1 < [llength $keyed] } {
    set following [dict get $groups [lindex $keyed $index+1 2]]
  }
  set path [short_path $members [lmap inst $members { set late($inst) }] $end_x $end_y $following]
  lassign [[lindex $path end] getLocation] end_x end_y
  lappend sequence {*}$path
}

# A late flop whose hop is still longer than SCAN_HOP_LIMIT goes in front
# of the nearest flop of its clock group. A move to a flop of another group
# would put two hops across the tree's branches, each of which carries the
# skew between two gates into its hold check.
foreach inst $flops {
  lassign [$inst getLocation] flop_x($inst) flop_y($inst)
}
set hop_limit [ord::microns_to_dbu $::env(SCAN_HOP_LIMIT)]
set moved 0
foreach inst $flops {
  if { !$late($inst) } {
    continue
  }
  set position [lsearch -exact $sequence $inst]
  set hop inf
  if { $position < [llength $sequence] - 1 } {
    set next [lindex $sequence $position+1]
    set hop [expr { abs($flop_x($next) - $flop_x($inst)) + abs($flop_y($next) - $flop_y($inst)) }]
  }
  if { $hop <= $hop_limit } {
    continue
  }
  set nearest ""
  set nearest_distance $hop
  foreach other [dict get $groups $group($inst)] {
    set distance [expr { abs($flop_x($other) - $flop_x($inst)) + abs($flop_y($other) - $flop_y($inst)) }]
    if { $distance < $nearest_distance && $other != $inst } {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if { $nearest != "" } {
    set sequence [lreplace $sequence $position $position]
    set sequence [linsert $sequence [lsearch -exact $sequence $nearest] $inst]
    incr moved
  }
}
utl::report "Scan stitch: $moved late flops moved next to their nearest flop."

# CHAINS
set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
set start 0
set cuts {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $base + ($chain < $extra ? 1 : 0) }]
  lappend cuts [lrange $sequence $start [expr { $start + $length - 1 }]]
  incr start $length
}

# A chain whose part of a domain holds first stages only swaps one of
# them for the nearest flop of that domain that is none, from a chain that
# keeps another
proc plain_count { members name } {
  upvar 1 domain domain first_stage first_stage
  set count 0
  foreach inst $members {
    if { $domain($inst) == $name && !$first_stage($inst) } {
      incr count
    }
  }
  return $count
}
set swaps 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach name [dict keys $domain_sizes] {
    set members [lindex $cuts $chain]
    set part {}
    foreach inst $members {
      if { $domain($inst) == $name } {
        lappend part $inst
      }
    }
    if { [llength $part] == 0 || [plain_count $part $name] > 0 } {
      continue
    }
    set from [lindex $part 0]
    set best ""
    set best_distance inf
    for { set other 0 } { $other < $chain_count } { incr other } {
      if { $other == $chain || [plain_count [lindex $cuts $other] $name] < 2 } {
        continue
      }
      foreach inst [lindex $cuts $other] {
        if { $domain($inst) != $name || $first_stage($inst) } {
          continue
        }
        set distance [expr { abs($flop_x($inst) - $flop_x($from)) + abs($flop_y($inst) - $flop_y($from)) }]
        if { $distance < $best_distance } {
          set best [list $other $inst]
          set best_distance $distance
        }
      }
    }
    if { $best == "" } {
      utl::error FLW 921 "Chain $chain holds only first stages of synchronizers in $name, and no chain can give it another flop."
    }
    lassign $best other inst
    set donor [lindex $cuts $other]
    set donor [lreplace $donor [lsearch -exact $donor $inst] [lsearch -exact $donor $inst] $from]
    set members [lreplace $members [lsearch -exact $members $from] [lsearch -exact $members $from] $inst]
    lset cuts $other $donor
    lset cuts $chain $members
    incr swaps
  }
}

set chains {}
set group_hops 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $cuts $chain]

  # Smaller domains first, each in the order of the sequence. Each domain's
  # last flop feeds a lockup latch or scan_out, so it must be no first
  # stage: the last flop of the domain that is none moves to its end.
  set order {}
  foreach { name size } [lsort -stride 2 -index 1 -integer -increasing $domain_sizes] {
    set segment {}
    foreach inst $members {
      if { $domain($inst) == $name } {
        lappend segment $inst
      }
    }
    if { [llength $segment] == 0 } {
      continue
    }
    if { $first_stage([lindex $segment end]) } {
      set found 0
      for { set index [expr { [llength $segment] - 1 }] } { $index >= 0 } { incr index -1 } {
        set inst [lindex $segment $index]
        if { !$first_stage($inst) } {
          set segment [concat [lreplace $segment $index $index] [list $inst]]
          set found 1
          break
        }
      }
      if { !$found } {
        utl::error FLW 923 "Chain $chain holds only first stages of synchronizers in $name."
      }
    }
    lappend order {*}$segment
  }

  set tail [lindex $order end]
  if { $domain_rank($domain($tail)) != 0 } {
    utl::error FLW 922 "Chain $chain ends on [$tail getName] in $domain($tail), not in [lindex $domains 0]."
  }
  for { set index 1 } { $index < [llength $order] } { incr index } {
    if { $group([lindex $order $index]) != $group([lindex $order $index-1]) } {
      incr group_hops
    }
  }
  lappend chains $order
}
utl::report "Scan stitch: $group_hops of [expr { $flop_count - $chain_count }] shift hops pass from one clock group to another, $swaps flops swapped between chains."

# Order of the chains from west to east, to meet the pins at the strips' feet
set by_position {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set sum 0
  foreach inst [lindex $chains $chain] {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend by_position [list [expr { $sum / double([llength [lindex $chains $chain]]) }] [lindex $chains $chain]]
}
set chains {}
foreach entry [lsort -real -index 0 $by_position] {
  lappend chains [lindex $entry 1]
}

# CONNECTIONS
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Cells whose outputs reach nothing, walking back from a net
proc remove_unloaded { net } {
  if { $net == "NULL" || [$net getBTermCount] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] } {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set previous "NULL"
  set net [port_net "scan_in\[$chain\]"]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    if { $previous != "NULL" && $domain($previous) != $domain($inst) } {
      regexp {^SDF([HL])x\d+_(ASAP7_75t_\w+)$} [[$previous getMaster] getName] -> edge suffix
      set latch_type [expr { $edge == "H" ? "DLLx1" : "DHLx1" }]
      set latch [odb::dbInst_create $block [$db findMaster "${latch_type}_${suffix}"] "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName] $domain($previous) $domain($inst)"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $net
    puts $report "  [$inst getName]"
    set net [output_net $inst QN "scan_chain_${chain}_[$inst getId]"]
    set previous $inst
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    remove_unloaded $old
  }

  # The port buffers were placed before the stitch, so each scan output
  # gets its own here. It is kept, since a port must not meet logic.
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
close $report

# Supply pins of the lockup latches
global_connect

utl::report "Scan stitch: $flop_count flops in $chain_count chains of $base to [expr { $base + ($extra > 0) }], $lockups lockup latches."
