# Utilization of the fixed outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells and macros of the netlist
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Report the share of the core that they fill
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Outline: netlist area %.1f um2, core %.3f x %.3f um (%.2f%%), die %.3f x %.3f um, %.1f um2" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}] \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]]
