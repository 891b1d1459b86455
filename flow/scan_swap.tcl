# SCAN FLOP SWAP
# Every rising-edge flop DFFHQNxN becomes the scan flop SDFHxN of the same
# drive and threshold voltage, and every falling-edge DFFLQNxN becomes SDFLxN.
# The scan flop has two more pins, so it replaces the flop under the same
# name. D, CLK and QN keep their nets, SE joins scan_en, and SI is left for
# the stitch after global placement. The constraints are read again at the
# end, because those that named pins of a replaced flop were dropped with
# it. Clock gates get scan_en on their test enable where the netlist ties it
# low. A flop without a scan twin stops the flow, since it would leave a
# hole in the chains.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix] } {
    set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
    if { $scan_master == "NULL" } {
      utl::error FLW 910 "No scan flop for $name ($master_name)."
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_replaced"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach { pin net } $nets {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^DFF} $master_name] } {
    utl::error FLW 911 "Register $name ($master_name) has no scan flop in the library."
  } elseif { [regexp {^(DHL|DLL)} $master_name] } {
    utl::warn FLW 913 "Latch $name ($master_name) stays out of the scan chains."
  }
}

# Test enables of the clock gates
set gates 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set source $net
  while { $source != "NULL" && $source != $scan_enable } {
    set driver [$source getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if { $source == $scan_enable } {
    continue
  }
  set tied 0
  if { $net == "NULL" } {
    set tied 1
  } else {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match "TIELO*" [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { !$tied } {
    utl::error FLW 912 "Clock gate [$inst getName] has a test enable on [$net getName], which is neither scan_en nor tied low."
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if { ![string match "TIE*" [[$inst getMaster] getName]] } {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
      set loaded 1
    }
  }
  if { !$loaded } {
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if { [$net getITermCount] + [$net getBTermCount] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
}

read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::report "Scan swap: $swapped flops, $gates clock gates joined to scan_en."
