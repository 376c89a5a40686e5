# Timing repair steps

# Repair hold with the delay cells
# The platform bars every xp cell. The HB delay cells are freed for hold repair alone and barred again after it,
# so that setup repair and buffering never pick them. A delay cell can end up driving a long wire, so the slew
# limits are repaired after it.
proc repair_hold_with_delay_cells {} {
  set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
  repair_design_helper
}

# Reread the constraints once the tree is built
# Port delays then count from the mean arrival at the registers. Reading the SDC again makes the clocks ideal, so
# they are propagated once more.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNCTIONAL_SDC)
  set_propagated_clock [all_clocks]
}
