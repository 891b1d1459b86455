# LIBRARIES AND DESIGN
foreach library $::env(CLOCK_POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CLOCK_POWER_NETLIST)
link_design $::env(CLOCK_POWER_TOP)
read_spef $::env(CLOCK_POWER_SPEF)

# ACTIVITY
# The activity is a Tcl script that sets pin activities. The one that the
# sign-off power run writes from its simulation counts keeps its values in
# the ::so namespace.
namespace eval ::so {}
source $::env(CLOCK_POWER_ACTIVITY)

# INSTANCES BY NAME
# Names are compared without the netlist's escapes, as the Python side reads them.
proc plain_name { object } {
  return [string map {\\ {}} [get_full_name $object]]
}

set instance_of [dict create]
foreach instance [sta::network_leaf_instances] {
  dict set instance_of [plain_name $instance] $instance
}

set cells {}
set file [open $::env(CLOCK_POWER_CELLS)]
foreach name [split [string trim [read $file]] "\n"] {
  if { ![dict exists $instance_of $name] } {
    error "clock tree cell $name is not in the linked design"
  }
  lappend cells [dict get $instance_of $name]
}
close $file

set sink_pins {}
set file [open $::env(CLOCK_POWER_SINKS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name pin_name
  if { ![dict exists $instance_of $name] } {
    error "clock sink $name is not in the linked design"
  }
  set pin [get_pins -quiet -of_objects [dict get $instance_of $name] -filter "name == $pin_name"]
  if { [llength $pin] != 1 } {
    error "clock sink $name has no pin $pin_name"
  }
  lappend sink_pins $pin
}
close $file

# ANNOTATION OF THE CLOCK NETWORK
# Every pin of a tree cell and every sink clock pin must carry the activity
# that was read, because a propagated or default value would be a guess.
set guessed {}
set pins $sink_pins
foreach cell $cells {
  lappend pins {*}[get_pins -of_objects $cell]
}
foreach pin $pins {
  if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  if { $origin ne "user" } {
    lappend guessed "[plain_name $pin] $origin"
  }
}
if { [llength $guessed] } {
  error "[llength $guessed] clock network pins have no annotated activity, first [lindex $guessed 0]"
}

# POWER TRACE
# The first power query computes every instance, and later queries return the
# stored results. The trace is kept from that first pass only, and it holds the
# internal power of each input pin, among them the sinks' clock pins.
set scene [sta::cmd_scene]
sta::set_debug power 2
sta::redirect_file_begin $::env(CLOCK_POWER_TRACE)
sta::instance_power [lindex $cells 0] $scene
sta::redirect_file_end
sta::set_debug power 0

# TREE CELL POWER
set table [open $::env(CLOCK_POWER_TABLE) w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell $cells {
  puts $table [join [list [plain_name $cell] {*}[sta::instance_power $cell $scene]] "\t"]
}
close $table
puts "CLOCK POWER WRITTEN [llength $cells] cells [llength $sink_pins] sink pins"
