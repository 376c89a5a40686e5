# Clock insertion delay by sink class

set corner $::env(INSERTION_CORNER)

proc fail {message} {
  puts "insertion: FAIL $message"
  exit 1
}

# Read the final layout at one corner
puts "insertion: reading $::env(INSERTION_DB) at $corner"
read_db $::env(INSERTION_DB)
foreach library $::env(INSERTION_LIBS) {
  read_liberty $library
}
read_sdc $::env(INSERTION_SDC)
read_spef $::env(INSERTION_SPEF)
set_propagated_clock [all_clocks]

# Time the tree without derates
# The figures are the tree's own delay from the port, and the derated arrivals lie 5% either side of them.
unset_timing_derate

# Find the SRAM clock pins
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    dict set sram_pins [get_full_name $pin] $pin
  }
}
if {[dict size $sram_pins] != $::env(INSERTION_SRAM_PINS)} {
  fail "[dict size $sram_pins] SRAM clock pins found, not $::env(INSERTION_SRAM_PINS)"
}

# Rising arrival at each sink, by class
# Clock gates pass the clock on and are no sinks. An SRAM pin counts under the clocks that reach it.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double -strict $time]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc arrivals {clock} {
  set found {flops {} SRAM {}}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $::sram_pins [get_full_name $pin]]} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    dict lappend found flops [arrival $pin]
  }
  dict for {name pin} $::sram_pins {
    if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      dict lappend found SRAM [arrival $pin]
    }
  }
  return $found
}

proc report {clock class times} {
  if {![llength $times]} {
    fail "$clock reaches no $class"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "insertion: %s %s %s: %d sinks, min %.1f ps, max %.1f ps, mean %.1f ps" $clock $::corner $class \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Report each clock's classes
set core [arrivals clk]
if {[llength [dict get $core SRAM]] != [dict size $sram_pins]} {
  fail "clk reaches [llength [dict get $core SRAM]] of the [dict size $sram_pins] SRAM clock pins"
}
report clk flops [dict get $core flops]
report clk SRAM [dict get $core SRAM]
report clk all [concat [dict get $core flops] [dict get $core SRAM]]

set ring [arrivals ring_clk]
if {[llength [dict get $ring SRAM]]} {
  fail "ring_clk reaches [llength [dict get $ring SRAM]] SRAM clock pins"
}
report ring_clk flops [dict get $ring flops]
puts "insertion: $corner done"
