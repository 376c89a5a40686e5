# Placed design with too many SLVT cells

read_db $::env(OWN_DB)
set db [ord::get_db]

# Swap every third LVT cell to its SLVT twin, which has the same footprint
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

puts "slvt bad case: $swapped cells swapped to SLVT"
write_db $::env(OWN_BAD_DB)
