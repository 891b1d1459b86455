# PLACEMENT REPORT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_design_area
report_cell_usage

puts "\nWorst slack, setup over both corners and hold at ideal clocks"
report_worst_slack -max
report_tns -max
report_worst_slack -min

puts "\nWorst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

puts "\nSlack of the worst setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 15 -endpoint_path_count 1 -format end

puts "\nLimits"
report_check_types -max_slew -max_capacitance -max_fanout -scenes slow

puts "\nWorst paths by what sets them"
report_failing_paths

# CONGESTION
# A global route that is not saved gives the overflow of the placement.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose
