# Netlist of a database for the gate-level checks

puts "netlist: reading $::env(OWN_DB)"
read_db $::env(OWN_DB)
set block [ord::get_db_block]

# Check that the database is the whole block, with its macros and scan ports
set macros 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    incr cells
  }
}
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] scan_*]]
puts "netlist: $cells cells, $macros macros, $scan_ports scan ports"
if {$macros != $::env(OWN_MACROS) || $scan_ports == 0} {
  puts "netlist: FAIL expected $::env(OWN_MACROS) macros and the scan ports"
  exit 1
}

# Write it without the cells that have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OWN_NETLIST)
puts "netlist: wrote $::env(OWN_NETLIST)"
