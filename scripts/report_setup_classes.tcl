# Failing setup endpoints by class
#
# Reads a layout with its extracted parasitics at one corner, and a mode's constraints with the tree built, and sorts
# every setup endpoint under OWN_SLACK_PS into a class: count, worst slack and total negative slack, and the worst
# path of each class in full. The mode's constraints set the period, so a layout built for one clock can be timed
# at another.

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set limit $::env(OWN_SLACK_PS)

puts "classes: $mode mode at $corner on $::env(OWN_DB) with $::env(OWN_MODE_SDC)"
read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(OWN_MODE_SDC)
set_propagated_clock [all_clocks]

# Classes
# Ports by interface first, then the tag-to-aligner cycle (any path into the aligner register), clock
# gate enables, the scan inputs of the flops, and last the unit of the endpoint's register, or of its start where
# the endpoint is a macro pin.
set aligner_pattern $::env(OWN_ALIGNER)
proc port_class {name} {
  foreach prefix {cmd axi unit ring scan} {
    if {[string match ${prefix}_* $name]} {
      return "port $prefix"
    }
  }
  if {$name in {rst_n ring_rst_n}} {
    return "port reset"
  }
  return "port other"
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc endpoint_class {path} {
  global aligner_pattern
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[llength [get_ports -quiet $end_name]]} {
    return "[port_class $end_name] out"
  }
  if {[llength [get_ports -quiet $start_name]]} {
    return "[port_class $start_name] in"
  }
  set start_ref [get_property [$start instance] ref_name]
  set end_ref [get_property [$end instance] ref_name]
  if {[string match $aligner_pattern $end_name]} {
    return "tag to aligner"
  }
  if {[string match ICG* $end_ref]} {
    return "clock gating"
  }
  if {[string match */SI $end_name] || [string match */SE $end_name]} {
    return scan
  }
  if {[string match fake* $end_ref]} {
    return "[unit_of $start_name] to macro"
  }
  return [unit_of $end_name]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
  -sort_by_slack]
set worst_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst_path eq ""} {
  puts "classes: FAIL no setup path found"
  exit 1
}
puts [format "classes: worst setup slack %.1f ps at %s" [get_property $worst_path slack] \
  [get_full_name [get_property $worst_path endpoint]]]

set classes {}
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    puts "classes: FAIL unreadable slack at [get_full_name [get_property $path endpoint]]"
    exit 1
  }
  set class [endpoint_class $path]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack 0.0 $path]
  }
  lassign [dict get $classes $class] count worst total first
  incr count
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
  dict set classes $class [list $count $worst $total $first]
}

puts [format "classes: %d endpoints under %s ps" [llength $paths] $limit]
puts [format "classes: %-28s %9s %10s %11s  %s" class endpoints "worst ps" "TNS ps" "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count worst total first
  puts [format "classes: %-28s %9d %10.1f %11.1f  %s -> %s" $class $count $worst $total \
    [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
}

# The tag-to-aligner cycle proper: paths that start at a tag or data macro's clock and end at the aligner register
set macros [get_cells * -filter "ref_name =~ fakeram_*"]
set cycle [find_timing_paths -path_delay max -from $macros -to [get_cells $aligner_pattern] -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $cycle]} {
  puts "classes: FAIL no path from a macro to the aligner register"
  exit 1
}
set count 0
set total 0.0
foreach path $cycle {
  set slack [get_property $path slack]
  if {$slack < $limit} {
    incr count
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
}
set first [lindex $cycle 0]
puts [format "classes: %-28s %9d %10.1f %11.1f  %s -> %s" "macro to aligner" $count [get_property $first slack] $total \
  [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
puts "classes: end"

# The worst path of each class in full
foreach class [lsort [dict keys $classes]] {
  set first [lindex [dict get $classes $class] 3]
  puts "Class: $class"
  report_checks -path_delay max -from [get_property $first startpoint] -to [get_property $first endpoint] \
    -fields {fanout capacitance slew} -digits 1
}
