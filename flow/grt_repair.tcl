# Repair on global routes

source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] repair.tcl]

estimate_parasitics -global_routing
measure_slack "global route"
measure_cells "global route"

# Repair limits, setup and hold, then route the changed nets again
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_hold_with_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
measure_clock clk "global route repaired"
measure_clock_slew clk "global route repaired"
measure_slack "global route repaired"
measure_cells "global route repaired"
