# Core utilization at the floorplan and after placement

set target $::env(OWN_UTILIZATION_PCT)
set tolerance $::env(OWN_UTILIZATION_TOLERANCE)

puts "utilization: reading $::env(OWN_DB)"
read_db $::env(OWN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
  puts "utilization: FAIL the database has no core area"
  exit 1
}

# Area of the synthesized netlist, macros included, by the masters of the database
set netlist $::env(OWN_SYNTH_NETLIST)
puts "utilization: reading $netlist"
set handle [open $netlist]
set synth_area 0.0
set synth_cells 0
set unknown {}
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> name]} continue
  if {$name in {module input output inout wire assign reg}} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    dict incr unknown $name
    continue
  }
  incr synth_cells
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
close $handle
if {[dict size $unknown]} {
  puts "utilization: FAIL [dict size $unknown] cells of the netlist are not in the libraries, such as [lindex [dict keys $unknown] 0]"
  exit 1
}
if {$synth_cells == 0} {
  puts "utilization: FAIL no cells read from $netlist"
  exit 1
}

# Area of the database by kind
set kinds {macros 0.0 cells 0.0 taps 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    dict set kinds macros [expr {[dict get $kinds macros] + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set kinds taps [expr {[dict get $kinds taps] + $size}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILL* [$master getName]]} {
    dict set kinds cells [expr {[dict get $kinds cells] + $size}]
  }
}

set floorplan [expr {100.0 * $synth_area / $core_area}]
set placed [expr {100.0 * ([dict get $kinds macros] + [dict get $kinds cells]) / $core_area}]
set with_taps [expr {100.0 * ([dict get $kinds macros] + [dict get $kinds cells] + [dict get $kinds taps]) / $core_area}]
puts [format "utilization: core %.1f x %.1f um, %.0f um2" [expr {double([$core dx]) / $micron}] \
  [expr {double([$core dy]) / $micron}] $core_area]
puts [format "utilization: floorplan %.2f%% from %d synthesized cells and macros of %.0f um2 (target %s%%)" $floorplan \
  $synth_cells $synth_area $target]
puts [format "utilization: placed %.2f%% from macros of %.0f um2 and cells of %.0f um2, %.2f%% with %.0f um2 of taps" \
  $placed [dict get $kinds macros] [dict get $kinds cells] $with_taps [dict get $kinds taps]]
if {abs($floorplan - $target) > $tolerance} {
  puts [format "utilization: FAIL the floorplan is at %.2f%%, not within %s of %s%%" $floorplan $tolerance $target]
  exit 1
}
puts "utilization: passes"
