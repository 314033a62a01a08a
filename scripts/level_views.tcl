# Timing view of a hardened level

# Write one corner's Liberty of a level from its final database and parasitics.
# The functional constraints are read without their input driving cell, because write_timing_model
# would count that cell into every arc from a port (25 ps on the clock pin), so that the level above
# would read hold at the boundary better than it is.
proc write_timing_view {level corner odb spef lib} {
  read_db $odb
  read_spef $spef

  # Read the constraints as sign-off does, with the tree built
  unset -nocomplain ::env(RXSS_FLOW_SDC)
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(RXSS_ROOT)/constraints/${level}_func.sdc]
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${level}_$corner $lib
}
