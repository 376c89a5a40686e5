# Clock tree completion and repair

source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] repair.tcl]

set block [ord::get_db_block]

# Leaf nets below a clock net
# A leaf net drives register clock pins. The walk passes through the buffers and inverters of the tree and stops
# at clock gates.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$master getName] ne $::env(CLOCK_GATE_MASTER) && $current ni $leaves} {
          lappend leaves $current
        }
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang the SRAM clock pins on the register tree of their own gate
# Each pin gets a leaf buffer of its own beside it, fed from the net that feeds the leaf buffer nearest to the pin.
# The macro then sees about the latency of the registers beside it, and no leaf takes on the 25 fF of a macro
# clock pin.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set inst [driver $leaf]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock: no register tree below $net_name for $inst_name/$pin_name"
  }
  set feed [[$best findITerm A] getNet]
  $iterm connect $feed

  # Place the buffer just outside the halo, on the side of the pin
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins [get_pins "$inst_name/$pin_name"] \
    -location $location -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
  puts "Clock: $inst_name/$pin_name hangs on [$feed getName] through its own buffer"
  incr index
}

# Give a tree to every gate that drives its sinks directly
# The tree builder can leave a gate with ten sinks or fewer unbuffered. One leaf buffer at the sinks' centre
# then drives them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_MASTER)} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    } else {
      set buffered 1
    }
  }
  if {$buffered || ![llength $sinks]} continue
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CLOCK_LEAF_BUFFER) \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name gate_leaf_buffer -net_name gate_leaf_net
  puts "Clock: [$inst getName] drove [llength $sinks] sinks with no tree and gets a leaf buffer"
}
detailed_placement

# Timing with the tree
read_constraints_with_tree
estimate_parasitics -placement
measure_clock clk "tree"
measure_clock ring_clk "tree"
measure_clock_slew clk "tree"
measure_slack "tree"
measure_cells "tree"

# Repair setup, then hold
repair_timing_helper -setup
repair_hold_with_delay_cells

# Legalize
detailed_placement
check_placement -verbose

# Figures after repair
estimate_parasitics -placement
measure_clock clk "repaired"
measure_slack "repaired"
measure_cells "repaired"
