# Clock tree with a late data bank

read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_sdc $::env(OWN_SDC)
source $::env(OWN_RC)
set block [ord::get_db_block]

# Build a plain tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L

# Put a chain of buffers in front of the clock pin of one data bank
set bank [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 0]
set pin [[$block findInst $bank] findITerm clk]
set net [$pin getNet]
$pin disconnect
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [[$block findInst $bank] getLocation] x y
for {set stage 0} {$stage < $::env(OWN_BAD_STAGES)} {incr stage} {
  set inst [odb::dbInst_create $block $buffer "late_clock_$stage"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_net_$stage"]
  [$inst findITerm Y] connect $net
}
$pin connect $net
global_connect
detailed_placement

puts "clock tree bad case: $::env(OWN_BAD_STAGES) buffers in front of $bank/clk"
write_db $::env(OWN_BAD_DB)
