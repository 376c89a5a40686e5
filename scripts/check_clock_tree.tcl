# Core clock skew and insertion delay

set corner $::env(OWN_CORNER)
set skew_limit $::env(OWN_SKEW_LIMIT_PS)
set insertion_limit $::env(OWN_INSERTION_LIMIT_PS)
set clock_port clk

# Read the database, the corner's libraries and the constraints
puts "clock tree: $corner corner of $::env(OWN_DB)"
read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_sdc $::env(OWN_SDC)

# Check the time unit against the core clock's period, since every figure below is taken in picoseconds
set period [get_property [get_clocks $clock_port] period]
if {abs($period - $::env(OWN_PERIOD_PS)) > 0.5} {
  puts "clock tree: FAIL $clock_port has a period of $period time units, not $::env(OWN_PERIOD_PS) ps"
  exit 1
}

# Collect the sinks and look for a tree above them
source [file join [file dirname [info script]] check_clock_network.tcl]
lassign [clock_sinks $clock_port] sinks macro_pins
set sink_count [dict size $sinks]
puts "clock tree: $sink_count sinks, [expr {$sink_count - $macro_pins}] flops and $macro_pins macro clock pins"
if {$macro_pins != $::env(OWN_MACRO_CLOCK_PINS)} {
  puts "clock tree: FAIL $macro_pins macro clock pins found, not $::env(OWN_MACRO_CLOCK_PINS)"
  exit 1
}
if {![clock_tree_built $clock_port $sinks "clock tree"]} {
  exit 1
}

# Time the tree without derates
# The constraints' derates widen every arrival, so they are taken off to measure the tree itself.
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  read_spef $::env(OWN_SPEF)
  set parasitics "extracted parasitics"
} else {
  source $::env(OWN_RC)
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]
unset_timing_derate

set earliest ""
set latest ""
dict for {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
    puts "clock tree: FAIL no clock arrival at $name"
    exit 1
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early $name]
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest 0]
puts [format "clock tree: %s, %s: earliest %.1f ps at %s" $corner $parasitics {*}$earliest]
puts [format "clock tree: %s, %s: latest %.1f ps at %s" $corner $parasitics {*}$latest]
puts [format "clock tree: %s: skew %.1f ps (limit %s), insertion delay %.1f ps (limit %s)" $corner $skew $skew_limit \
  $insertion $insertion_limit]

set failed 0
if {$skew > $skew_limit} {
  puts [format "clock tree: FAIL %s skew %.1f ps is over %s ps" $corner $skew $skew_limit]
  set failed 1
}
if {$insertion > $insertion_limit} {
  puts [format "clock tree: FAIL %s insertion delay %.1f ps is over %s ps" $corner $insertion $insertion_limit]
  set failed 1
}
if {!$failed} {
  puts "clock tree: $corner passes"
}
exit $failed
