# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells and macros of the netlist
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the core for the target utilization
# The core is a whole number of rows high and twice as wide as it is high, rounded up to the site.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {$area * 100.0 / $::env(OUTLINE_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(OUTLINE_ASPECT))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $::env(OUTLINE_ASPECT) / $site_width) * $site_width}]

# Keep the margin on the site grid in both directions
set margin_x [expr {ceil($::env(OUTLINE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: netlist area %.1f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}] $die_width $die_height]
