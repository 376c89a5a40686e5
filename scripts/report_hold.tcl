# Worst hold endpoints by class

set mode $::env(OWN_MODE)
set count $::env(OWN_HOLD_ENDPOINTS)

# Read the layout, one corner and its parasitics
puts "hold: $mode mode at $::env(OWN_CORNER) on $::env(OWN_DB)"
read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_spef $::env(OWN_SPEF)

# Read the mode's constraints with the tree built, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(OWN_MODE_SDC)
set_propagated_clock [all_clocks]

# Sort each endpoint into its class
proc endpoint_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[string match */SI $end_name] || [string match */SE $end_name]} {
    return scan
  }
  if {[llength [get_ports -quiet $start_name]] || [llength [get_ports -quiet $end_name]]} {
    return port
  }
  if {[is_sram [$end instance]]} {
    return "flop to SRAM pin"
  }
  if {[is_sram [$start instance]]} {
    return "SRAM pin to flop"
  }
  return "flop to flop"
}

proc is_sram {instance} {
  return [string match fake* [get_property $instance ref_name]]
}

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "hold: FAIL no hold paths found"
  exit 1
}
set worst {}
set index 0
foreach path $paths {
  set class [endpoint_class $path]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    puts "hold: FAIL unreadable slack at [get_full_name [get_property $path endpoint]]"
    exit 1
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack [get_full_name [get_property $path endpoint]] 0]
  }
  dict set worst $class [lreplace [dict get $worst $class] 2 2 [expr {[lindex [dict get $worst $class] 2] + 1}]]
  if {$index < $count} {
    puts [format "hold: %2d %7.1f ps  %-18s %s -> %s" [expr {$index + 1}] $slack $class \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  incr index
}

# Worst of each class
puts "hold: $index endpoints timed"
foreach class {"flop to flop" "flop to SRAM pin" "SRAM pin to flop" scan port} {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack name endpoints
    puts [format "hold: worst %-18s %7.1f ps over %d endpoints, at %s" $class $slack $endpoints $name]
  } else {
    puts [format "hold: worst %-18s none timed" $class]
  }
}
