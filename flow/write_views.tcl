# TIMING LIBRARIES
# Each call loads one corner only. With two corners in one session, the model
# of the fast corner is written with the clock-to-output of the slow one.
if { [info exists ::env(VIEWS_LIBERTY)] } {
  foreach liberty $::env(VIEWS_LIBERTY_FILES) {
    read_liberty $liberty
  }
}

read_db $::env(VIEWS_ODB)

# ABSTRACT
# The supply straps on M9 are written as the pins of VDD and VSS, and as
# obstructions, so that the top can run its own M9 only between them.
if { [info exists ::env(VIEWS_LEF)] } {
  write_abstract_lef {*}$::env(VIEWS_ABSTRACT_ARGS) $::env(VIEWS_LEF)
}

# TIMING MODEL
# The port budgets in the constraints count from the registers' mean clock
# arrival, which is measured only once the tree is marked as built.
if { [info exists ::env(VIEWS_LIBERTY)] } {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)

  report_worst_slack -max
  report_worst_slack -min

  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] \
    $::env(VIEWS_LIBERTY)
}
