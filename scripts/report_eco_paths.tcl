# Worst paths through the ECO's new logic

set corner $::env(OWN_CORNER)

# Read the layout, one corner and its parasitics
puts "eco: $corner on $::env(OWN_DB)"
read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# Count the new cells and list their places
set new_cells [get_cells eco_*]
if {![llength $new_cells]} {
  puts "eco: FAIL the layout holds no cell of the ECO"
  exit 1
}
puts "eco: [llength $new_cells] cells named by the ECO"

# Report the worst setup and hold path through the new nets, and the worst of the whole design
set new_nets [get_nets eco_*]
foreach delay {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $delay -through $new_nets -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "eco: FAIL no $check path runs through the new nets"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "eco: %s at %s through the new logic: slack %.1f ps, %s to %s" $check $corner \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set whole [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco: %s at %s over the design: slack %.1f ps" $check $corner [get_property $whole slack]]
  report_checks -path_delay $delay -through $new_nets -digits 1 -fields {cap slew}
}
