# Abstract of the final layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
