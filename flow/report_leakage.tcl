# LEAKAGE AT TT
# Leakage of a saved stage at the typical corner of the kit, which the flow
# does not load. The stage's constraints name the slow library and are left
# out, since leakage needs no clock. The SRAM model has one view only.
define_corners typical
foreach lib_file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib_file
}
read_db $::env(RESULTS_DIR)/$::env(LEAKAGE_REPORT_STAGE).odb
set_power_activity -global -activity 0

with_output_to_variable text { report_power -digits 4 }
puts $text
foreach row [split $text "\n"] {
  if { [regexp {^(Total|Macro)\s+\S+\s+\S+\s+(\S+)\s} $row -> group value] && [string is double $value] } {
    set leakage($group) $value
  }
}
if { ![info exists leakage(Total)] || ![info exists leakage(Macro)] } {
  utl::error FLW 965 "No total or macro row in the power report."
}

set summary [format "Leakage of %s at TT: %.2f uW in all, %.2f uW in standard cells" \
  $::env(LEAKAGE_REPORT_STAGE) [expr { $leakage(Total) * 1e6 }] \
  [expr { ($leakage(Total) - $leakage(Macro)) * 1e6 }]]
set report [open $::env(REPORTS_DIR)/$::env(LEAKAGE_REPORT_STAGE)_leakage.rpt w]
puts $report $summary
close $report
puts $summary
