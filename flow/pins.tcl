# Pins by interface edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Port lists by pattern
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Clock at the middle of the north edge
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary

# Command parser and core reset on the middle of the west edge
set_io_pin_constraint -pin_names [ports cmd_* rst_n] \
  -region left:[expr {0.35 * $die_height}]-[expr {0.8 * $die_height}]

# Ring and scan at the south-west
set_io_pin_constraint -pin_names [ports ring_* scan_*] -region left:2-[expr {0.3 * $die_height}]

# AXI4 on the north edge over the fill buffer
set fill_left $die_width
set fill_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![string match "$::env(FILL_BUFFER_SCOPE).*" [$inst getName]]} continue
  set box [$inst getBBox]
  set fill_left [expr {min($fill_left, double([$box xMin]) / $dbu)}]
  set fill_right [expr {max($fill_right, double([$box xMax]) / $dbu)}]
}
set reach $::env(AXI_PIN_REACH)
set_io_pin_constraint -pin_names [ports axi_*] -region top:[expr {$fill_left - $reach}]-[expr {$fill_right + $reach}]

# Unit register buses on the east edge
set_io_pin_constraint -pin_names [ports unit_*] -region right:*
