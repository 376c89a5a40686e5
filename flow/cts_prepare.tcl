# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route the trunk on M5 and M6
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# Move the clock gates under the clock pin
# The gates stand in rows just below the north edge, centred on clk, so that every gated branch starts at the
# root and an idle block toggles only the short wire up to the gates.
set clock_pin [$block findBTerm clk]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_MASTER)} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set per_row [expr {int(ceil(sqrt([llength $gates])))}]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set pitch [expr {2 * $gate_width}]
set index 0
foreach inst $gates {
  set column [expr {$index % $per_row}]
  set row [expr {$index / $per_row}]
  set x [expr {$pin_x + ($column - $per_row / 2.0) * $pitch}]
  set y [expr {[$core yMax] - ($row + 2) * $row_height}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
puts [format "Clock: %d clock gates moved under clk at x %.2f um" [llength $gates] [expr {double($pin_x) / $dbu}]]

# Take the SRAM clock pins off nets shared with registers
# The tree builder would give such pins a macro tree of their own, clocked well before the registers beside them.
# They are joined to the register tree of their own gate once it is built. Nets that clock only macros keep them.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![drives_registers $net]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree until it is built"
