# Scan chains by location

set block [ord::get_db_block]

# Sort flops along a snake of horizontal bands
# Bands run from south to north, west to east in even bands and back in odd ones, so that each chain covers one
# region and its wires stay short.
proc snake {flops} {
  set band [expr {round($::env(SCAN_BAND) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x [$inst getName] $inst]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $item 3 }
}

proc first_stage {inst} {
  string match $::env(SCAN_SYNC_FIRST) [$inst getName]
}

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the ties and buffers that drive only it
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_unread $input
      }
    }
  }
}

# Split the flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match "$::env(SCAN_RING_SCOPE).*" [$inst getName]]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Cut the core snake into chains 0 to 6, and give chain 7 the ring flops
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set ordered [snake $core_flops]
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [snake $ring_flops]

# Keep synchronizer first stages off the chain ends
# A first stage that drove a scan output would leave a synchronizer with a second reader. Move the last flop that is
# not a first stage to the end.
set chains [lmap flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [first_stage [lindex $flops $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "Scan: a chain holds only synchronizer first stages"
  }
  concat [lreplace $flops $end $end] [list [lindex $flops $end]]
}]

# Stitch
# SDFH has only QN, so every stage inverts. A chain of odd length gets an inverter before its scan output, so that
# each chain passes its scan input to its output unchanged after as many shifts as it has flops.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set inverter [[ord::get_db] findMaster $::env(SCAN_INVERTER)]
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # Free the scan output from the tie cell that drives it in the RTL
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unread $tied
  }

  set length [llength $flops]
  if {$length % 2} {
    set inst [odb::dbInst_create $block $inverter "scan_out_invert_$chain"]
    lassign [[lindex $flops end] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_$chain"]
    [$inst findITerm Y] connect $previous
  }
  $scan_out connect $previous

  puts [format "Scan: chain %d holds %d flops from %s to %s%s" $chain $length [[lindex $flops 0] getName] \
    [[lindex $flops end] getName] [expr {$length % 2 ? ", with an inverter at its output" : ""}]]
  puts $report "chain $chain length $length inverted_end [expr {$length % 2}]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  incr chain
}
close $report

# Supplies of the new inverters
global_connect
