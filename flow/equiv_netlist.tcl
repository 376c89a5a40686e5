# Placed netlist for equivalence

read_db $::env(RESULTS_DIR)/3_place.odb

# Take off the scan outputs
# The RTL ties them low and the chains now drive them, so they are no part of the functional comparison.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
