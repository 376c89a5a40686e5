# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops that scan takes
# Every flop has a scan twin of the same drive and flavor. The reset synchronizer flops stay plain.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
}

# Replace each flop by its scan twin under the same name
# The scan input stays open until the chains are stitched after the first global placement.
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

puts "Scan: [llength $flops] flops swapped to scan flops, $kept left plain"
if {$kept != 4} {
  error "Scan: expected the 4 reset synchronizer flops to stay plain, found $kept"
}
