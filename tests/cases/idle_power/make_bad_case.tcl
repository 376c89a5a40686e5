# Placed design with every clock gate held open

read_db $::env(OWN_DB)
set block [ord::get_db_block]

# Tie each clock gate's enable high, so that an idle block clocks every flop
set tie [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm ENA]
  $enable disconnect
  set cell [odb::dbInst_create $block $tie "open_gate_$opened"]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "open_gate_net_$opened"]
  [$cell findITerm H] connect $net
  $enable connect $net
  incr opened
}
global_connect

puts "idle power bad case: $opened clock gates held open"
write_db $::env(OWN_BAD_DB)
