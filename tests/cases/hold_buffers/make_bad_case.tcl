# Hold repair with an excessive margin

read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_sdc $::env(OWN_SDC)
source $::env(OWN_RC)

# Build a plain tree, then repair hold far beyond the constraints
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(OWN_BAD_HOLD_MARGIN)
detailed_placement

write_db $::env(OWN_BAD_DB)
