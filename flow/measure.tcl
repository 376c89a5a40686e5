# Clock and cell figures

# Clock latency at every register and SRAM clock pin of one clock
# A latency is taken midway between the early and late arrival, as the port budgets take it. Clock gates are no
# sinks.
proc measure_clock {clock label} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict set sinks [get_full_name $pin] $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set times {}
    set macro_times {}
    dict for {name pin} $sinks {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      set time [expr {($early + $late) / 2}]
      lappend times $time
      if {[dict exists $macro_pins $name]} {
        lappend macro_times $time
      }
    }
    if {![llength $times]} {
      puts "Clock: $label $clock at $corner has no timed sinks"
      continue
    }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "Clock: %s %s at %s: %d sinks, latency %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" \
      $label $clock $corner [llength $times] $first $last [expr {$last - $first}] $mean]
    if {[llength $macro_times]} {
      append line [format ", SRAM pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_times] \
        [tcl::mathfunc::max {*}$macro_times]]
    }
    puts $line
  }
}

# Largest clock pin slew of one clock, over the scenes
proc measure_clock_slew {clock label} {
  set worst 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "Clock: %s %s: largest register clock pin slew %.1f ps" $label $clock $worst]
}

# Hold cells, SLVT share and cell count
# Hold cells are the delay cells, which nothing else may use, and the buffers that hold repair names after itself.
# Taps, fill and decap cells are left out of the count and the area.
proc measure_cells {label} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  set slvt 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match HB* $name] || [string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "Cells: %s: %d cells, %.1f um2, %d hold cells of %.1f um2 (%.2f%%), SLVT %d (%.2f%%)" \
    $label $cells $area $hold_count $hold_area [expr {100.0 * $hold_area / $area}] $slvt \
    [expr {100.0 * $slvt / $cells}]]
}

# Setup and hold at each scene
proc measure_slack {label} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts [format "Timing: %s at %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
