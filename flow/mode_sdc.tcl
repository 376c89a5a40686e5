# Constraints of one mode on the final layout

source $::env(SCRIPTS_DIR)/load.tcl

# Load the final layout at every corner
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the mode's constraints as sign-off does
# The tree is built, so the port budgets take a reference register, and the mode name holds the scan enable as
# sign-off holds it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

# Write them out with every name and budget resolved
write_sdc -no_timestamp $::env(VIEW_SDC)
