# Reads a saved report_arrival text with the hold report's parser and
# prints the early rising arrival of clk; exits 1 where a line does not
# parse or the arrival is missing.
source [file join [file dirname [info script]] .. .. flow hold_paths.tcl]
set file [open [lindex $argv 0]]
set text [read $file]
close $file
if { [catch { hold_parse_arrival $text clk rise } result] } {
  puts "FAIL [lindex $argv 0]: $result"
  exit 1
}
puts "PASS [lindex $argv 0]: clk rises at $result ps"
