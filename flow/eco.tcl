# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Load the routed design of the main flow with its extracted parasitics
set main_results $::env(ECO_SOURCE)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $main_results/6_final.odb
read_sdc $main_results/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $main_results/6_final.spef
}
measure_slack "before the ECO"
measure_cells "before the ECO"

# Take out the fill so that new cells find room
remove_fillers

# Repair limits, setup and hold on the extracted wires
# The extracted wires read within a few ps of sign-off, so hold repair keeps only a small margin here. A
# configuration may also give setup a margin (ECO_SETUP_MARGIN).
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_hold_with_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

# Read the slack on global-route estimates until the final report extracts again
estimate_parasitics -global_routing
measure_slack "ECO placed"

# Route the changed nets and fill again
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
measure_cells "after the ECO"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
