# Timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] measure.tcl]

# Load the final layout with one corner
# The session holds one corner alone, because with several loaded a view takes the slow clock-to-output. The
# constraints have no driving cells, which would count the clock port's driver into every arc.
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
measure_clock clk "view"
measure_clock_slew clk "view $corner"

# Write the model without source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner $::env(VIEWS_DIR)/psc_$corner.lib
