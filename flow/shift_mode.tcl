# SCAN SHIFT MODE BESIDE THE FUNCTIONAL ONE
# The shift constraints time clk and hclk as one tester clock, so the paths
# between the two domains have a hold check there that the functional
# constraints leave out. Shift gets scenes of its own at both corners, and
# hold repair then covers both modes. Commands go back to the functional
# mode, whose constraints are the ones written out. Scan enable is left free
# in the functional mode, so that shift paths are timed there as well.
set ::clock_tree_built 1
set_mode func
source $::env(FLOW_TIMING_SDC)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
