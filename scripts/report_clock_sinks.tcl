# Clock sinks that set the skew

set corner $::env(OWN_CORNER)
set count $::env(OWN_SINKS_LISTED)
set clock_port clk

# Read the layout, one corner and its parasitics
puts "sinks: $clock_port at $corner on $::env(OWN_DB)"
read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Arrival at every sink, midway between early and late as the skew check reads it
source [file join [file dirname [info script]] check_clock_network.tcl]
lassign [clock_sinks $clock_port] sinks macro_pins
set arrivals {}
dict for {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "sinks: FAIL no clock arrival at $name"
    exit 1
  }
  set class flop
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    set class "SRAM pin"
  }
  lappend arrivals [list $early $late $class $name]
}
puts "sinks: [llength $arrivals] sinks, $macro_pins SRAM clock pins"

# Spread of each class
foreach class {flop "SRAM pin"} {
  set early {}
  set late {}
  foreach entry $arrivals {
    if {[lindex $entry 2] ne $class} continue
    lappend early [lindex $entry 0]
    lappend late [lindex $entry 1]
  }
  puts [format "sinks: %-8s %5d sinks, earliest %.1f ps, latest %.1f ps, mean %.1f ps" $class [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# Earliest and latest sinks
set by_early [lsort -real -index 0 $arrivals]
set by_late [lsort -real -decreasing -index 1 $arrivals]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $by_early $index] early late class name
  puts [format "sinks: early %2d %7.1f ps  %-8s %s" [expr {$index + 1}] $early $class $name]
}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $by_late $index] early late class name
  puts [format "sinks: late  %2d %7.1f ps  %-8s %s" [expr {$index + 1}] $late $class $name]
}
puts [format "sinks: skew %.1f ps, from %s to %s" [expr {[lindex $by_late 0 1] - [lindex $by_early 0 0]}] \
  [lindex $by_early 0 3] [lindex $by_late 0 3]]
set flops_only [lmap entry $arrivals {expr {[lindex $entry 2] eq "flop" ? $entry : [continue]}}]
puts [format "sinks: skew over the flops alone %.1f ps" \
  [expr {[lindex [lsort -real -decreasing -index 1 $flops_only] 0 1] - [lindex [lsort -real -index 0 $flops_only] 0 0]}]]

# SRAM clock pins against the flops that feed their inputs
# Each input cone is walked back to its launching flops, counting the hold cells on the way. A macro with two
# clock pins is taken at the later one, which sets its inputs' hold.
set block [ord::get_db_block]
proc feeding_flops {iterm} {
  set flops {}
  set hold_cells {}
  set seen {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [$current getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set sequential 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "CLOCK"} {
          set sequential 1
        }
      }
      if {$sequential} {
        lappend flops $inst
        continue
      }
      if {[string match HB* [$master getName]] || [string match hold* $name]} {
        lappend hold_cells $name
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
          lappend queue $input
        }
      }
    }
  }
  return [list $flops $hold_cells]
}

set lead_total 0.0
set lead_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_arrival ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$clock_arrival eq "" || $arrival > $clock_arrival} {
        set clock_arrival $arrival
      }
    }
  }
  set launch {}
  set holds 0
  set seen_flops {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lassign [feeding_flops $iterm] flops hold_cells
    incr holds [llength $hold_cells]
    foreach flop $flops {
      if {[dict exists $seen_flops [$flop getName]]} continue
      dict set seen_flops [$flop getName] 1
      foreach flop_pin [$flop getITerms] {
        if {[[$flop_pin getMTerm] getSigType] eq "CLOCK"} {
          lappend launch [get_property [get_pins "[$flop getName]/[[$flop_pin getMTerm] getName]"] arrival_max_rise]
        }
      }
    }
  }
  if {$clock_arrival eq "" || ![llength $launch]} continue
  set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set lead [expr {$mean - $clock_arrival}]
  set lead_total [expr {$lead_total + $lead}]
  incr lead_count
  puts [format "sinks: SRAM %-40s clock %6.1f ps, %4d feeding flops at %6.1f ps mean, leads by %6.1f ps, %3d hold cells" \
    [$inst getName] $clock_arrival [llength $launch] $mean $lead $holds]
}
if {$lead_count} {
  puts [format "sinks: SRAM clock pins lead their feeding flops by %.1f ps on average over %d macros" \
    [expr {$lead_total / $lead_count}] $lead_count]
}
