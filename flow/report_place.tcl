# Placed timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup, worst over the corners
report_wns -digits 1
report_tns -digits 1

# Worst endpoints and the worst path at the slow corner
report_checks -scenes slow -path_delay max -group_path_count 10 -format end
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 1

# Tag to aligner
# From the clock of the tag and data macros through the compare and way select to the aligner register.
set tags [get_cells * -filter "ref_name == fakeram_32x46"]
set banks [get_cells * -filter "ref_name == fakeram_256x128"]
set aligner [get_cells $::env(ALIGNER_REGISTERS)]
puts "Report: tag to aligner"
report_checks -scenes slow -path_delay max -from $tags -to $aligner -fields {fanout capacitance slew} -digits 1
puts "Report: data bank to aligner"
report_checks -scenes slow -path_delay max -from $banks -to $aligner -digits 1 -format end -group_path_count 3

# Hold, before the clock tree and its repair
report_wns -min -digits 1
report_tns -min -digits 1
