# SCAN STITCH
# The scan flops are cut into as many chains as there are scan_in ports,
# with lengths that differ by one at most. Flops are ordered by clock
# domain and then from west to east, so each chain covers one strip of the
# core and takes the scan pins at the strip's foot. Within a strip the chain
# runs north on the west half and back south on the east half. Where a chain
# passes from one clock to another, a lockup latch on the launching clock
# holds the data for half a cycle. Within a chain the smaller domains come
# first, so that every chain ends in the largest domain, the core clock
# against which the scan outputs are timed. No chain ends on the first stage
# of a synchronizer, which would carry a metastable value to scan_out.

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

# CHAINS
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*} [$bterm getName]] } {
    incr chain_count
  }
}
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend keyed [list $domain_rank($domain($inst)) $x $y $inst]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
set start 0
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $base + ($chain < $extra ? 1 : 0) }]
  set members [lrange $keyed $start [expr { $start + $length - 1 }]]
  incr start $length

  # Per domain, north on the west half and south on the east half
  set order {}
  foreach { name size } [lsort -stride 2 -index 1 -integer -increasing $domain_sizes] {
    set group {}
    foreach member $members {
      if { $domain([lindex $member 3]) == $name } {
        lappend group $member
      }
    }
    if { [llength $group] == 0 } {
      continue
    }
    set group [lsort -integer -index 1 $group]
    set half [expr { ([llength $group] + 1) / 2 }]
    set west [lsort -integer -index 2 [lrange $group 0 [expr { $half - 1 }]]]
    set east [lsort -integer -index 2 -decreasing [lrange $group $half end]]
    foreach member [concat $west $east] {
      lappend order [lindex $member 3]
    }
  }

  # Move the last flop that is no first stage to the end of the chain
  set last [expr { [llength $order] - 1 }]
  if { $first_stage([lindex $order $last]) } {
    set tail_domain $domain([lindex $order $last])
    set found 0
    for { set index $last } { $index >= 0 } { incr index -1 } {
      set inst [lindex $order $index]
      if { !$first_stage($inst) && $domain($inst) == $tail_domain } {
        set order [concat [lreplace $order $index $index] [list $inst]]
        set found 1
        break
      }
    }
    if { !$found } {
      utl::error FLW 921 "Chain $chain can only end on a synchronizer's first stage."
    }
  }
  set tail [lindex $order end]
  if { $domain_rank($domain($tail)) != 0 } {
    utl::error FLW 922 "Chain $chain ends on [$tail getName] in $domain($tail), not in [lindex $domains 0]."
  }
  lappend chains $order
}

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
