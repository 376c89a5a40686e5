# Clock network queries

# Flops on the clock and every macro clock pin, by full name, and the number of macro pins among them
proc clock_sinks {clock_port} {
  set sinks {}
  foreach pin [all_registers -clock $clock_port -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
        dict set macro_pins [get_full_name $pin] 1
      }
    }
  }
  return [list $sinks [dict size $macro_pins]]
}

# Whether a tree stands between the port and the sinks
# A sink whose pin hangs on the port's net or on a clock gate's output has no tree above it. The database counts as
# having a tree only when it has repeaters under the port and such sinks are under a tenth of all.
proc clock_tree_built {clock_port sinks label} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm $clock_port] getNet]]
  set repeaters 0
  set gates 0
  set visited {}
  for {set index 0} {$index < [llength $roots]} {incr index} {
    foreach iterm [[lindex $roots $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $visited [$inst getName]]} continue
      set cell [get_lib_cells -quiet */$master]
      if {$cell eq ""} continue
      set is_gate [string match ICG* $master]
      if {!$is_gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
      dict set visited [$inst getName] 1
      if {$is_gate} {
        incr gates
      } else {
        incr repeaters
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend roots [$output getNet]
        }
      }
    }
  }

  set bare 0
  dict for {name pin} $sinks {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq "" || [string match ICG* [get_property [$driver instance] ref_name]]} {
      incr bare
    }
  }
  set count [dict size $sinks]
  puts "$label: $repeaters repeaters and $gates clock gates under $clock_port, $bare of $count sinks on the port or a gate output"
  if {$repeaters == 0 || $bare > 0.1 * $count} {
    puts "$label: FAIL [file tail $::env(OWN_DB)] has no clock tree yet, so this stage of the flow is too early"
    return 0
  }
  return 1
}
