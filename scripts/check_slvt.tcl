# SLVT share of the standard cells

set limit $::env(OWN_SLVT_LIMIT_PCT)
set pattern $::env(OWN_SLVT_CELLS)

puts "slvt: reading $::env(OWN_DB)"
read_db $::env(OWN_DB)

# Count logic cells by threshold voltage
# Macros, taps, fillers and decaps are no logic cells and are left out of both counts.
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
  if {[string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} continue
  set size [expr {[$master getWidth] * [$master getHeight]}]
  incr cells
  set area [expr {$area + $size}]
  if {[string match $pattern [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
    dict incr masters [$master getName]
  }
}
if {$cells == 0} {
  puts "slvt: FAIL the database holds no logic cells"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set area_share [expr {100.0 * $slvt_area / $area}]
set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 19]
puts "slvt: most used: [join [lmap {name count} $common { string cat $name " " $count }] {, }]"
puts [format "slvt: %d of %d cells are SLVT, %.1f%% of cells (limit %s%%) and %.1f%% of their area" $slvt $cells \
  $share $limit $area_share]
if {$share > $limit} {
  puts [format "slvt: FAIL %.1f%% of cells are SLVT, over %s%%" $share $limit]
  exit 1
}
puts "slvt: passes"
