# SETUP REPAIR AFTER PLACEMENT
# Hold waits for the clock tree, since ideal clocks would buy buffers that
# the tree makes needless.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# CLOCK GATES ENABLED FROM PORTS
# The tree clocks a clock gate about 150 ps before the registers from whose
# mean the port budgets count, and an RVT gate's enable setup takes 60 to
# 70 ps at SS. A gate whose enable comes from an input port in the same
# cycle takes its SLVT twin, whose setup is about 25 ps shorter. The repairs
# size every cell for area too and would take the twin back, so it is kept.
set port_gates 0
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  set name [get_full_name $pin]
  if { ![string match */ENA $name] } {
    continue
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 end-4]]
  set master [[$inst getMaster] getName]
  if { [string match ICG*_ASAP7_75t_R $master] } {
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
    $inst setDoNotTouch 1
    incr port_gates
  }
}
utl::info FLW 931 "Clock gates enabled from ports given the SLVT twin: $port_gates."
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
utl::info FLW 930 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
