# Hold buffer share of the cell area

set limit $::env(OWN_HOLD_LIMIT_PCT)
set hold_names $::env(OWN_HOLD_NAMES)
set delay_cells $::env(OWN_DELAY_CELLS)

puts "hold buffers: reading $::env(OWN_DB)"
read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_sdc $::env(OWN_SDC)

# Hold repair follows the clock tree, so a database without one has not been repaired yet
source [file join [file dirname [info script]] check_clock_network.tcl]
lassign [clock_sinks clk] sinks macro_pins
if {![clock_tree_built clk $sinks "hold buffers"]} {
  exit 1
}

# Sum the cells of hold repair against all logic cells
# Hold repair names its cells, and delay cells serve only hold, so both count. Macros, taps, fillers and decaps are
# left out of the total.
set area 0.0
set hold_area 0.0
set named 0
set delays 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
  if {[string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} continue
  set size [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set area [expr {$area + $size}]
  if {[string match $hold_names [$inst getName]]} {
    incr named
  } elseif {[string match $delay_cells [$master getName]]} {
    incr delays
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $size}]
}
if {$area == 0.0} {
  puts "hold buffers: FAIL the database holds no logic cells"
  exit 1
}

set share [expr {100.0 * $hold_area / $area}]
puts [format "hold buffers: %d cells named %s and %d other delay cells, %.1f of %.1f um2" $named $hold_names $delays \
  $hold_area $area]
puts [format "hold buffers: %.2f%% of the cell area (limit %s%%)" $share $limit]
if {$share >= $limit} {
  puts [format "hold buffers: FAIL %.2f%% of the cell area is hold repair, not under %s%%" $share $limit]
  exit 1
}
puts "hold buffers: passes"
