# SETUP REPAIR AFTER PLACEMENT
# Hold waits for the clock tree, since ideal clocks would buy buffers that
# the tree makes needless.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
utl::info FLW 930 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
