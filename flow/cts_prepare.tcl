# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own and
# balance it apart from the registers. Their clock pins are taken off the
# clock nets here and hung on the register tree after it is built, each
# through its own buffer (flow/cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 940 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list $inst [$net getName]]
  $clock_pin disconnect
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree."
