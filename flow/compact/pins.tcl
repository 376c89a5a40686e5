# Pins in release 1.0's order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Read the release's pins
set pins {west {} north {} east {} south {}}
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  switch -- [lindex $line 0] {
    die { lassign [lrange $line 1 2] old_width old_height }
    fill_buffer { lassign [lrange $line 1 2] old_fill_left old_fill_right }
    default {
      lassign $line side position layer name
      dict lappend pins $side [list $position $layer $name]
    }
  }
}
close $file
if {![info exists old_width] || ![info exists old_fill_left]} {
  error "Pins: $::env(PIN_ORDER) gives no die or fill buffer"
}

# Find the fill buffer, which the AXI pins follow
set fill_left $die_width
set fill_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![string match "$::env(FILL_BUFFER_SCOPE).*" [$inst getName]]} continue
  set box [$inst getBBox]
  set fill_left [expr {min($fill_left, double([$box xMin]) / $dbu)}]
  set fill_right [expr {max($fill_right, double([$box xMax]) / $dbu)}]
}
set old_fill_middle [expr {($old_fill_left + $old_fill_right) / 2}]
set fill_middle [expr {($fill_left + $fill_right) / 2}]

# Map a release position onto this outline
# Edge pins keep their share of the edge, AXI pins their offset from the fill buffer's middle, scaled, and clk
# stays in the middle of the north edge.
proc target {side position name} {
  upvar old_width old_width old_height old_height die_width die_width die_height die_height
  upvar old_fill_middle old_fill_middle fill_middle fill_middle
  if {$side eq "west" || $side eq "east"} {
    return [expr {$position * $die_height / $old_height}]
  }
  if {$name eq "clk"} {
    return [expr {$die_width / 2}]
  }
  expr {$fill_middle + ($position - $old_fill_middle) * $die_width / $old_width}
}

# Place each edge in order
# Pins keep the release's order along each edge. Each stands on a routing track at least two tracks from the last,
# and a run that would leave the edge is pushed back from its end.
set pitch 0.048
set offset 0.012
set spacing [expr {2 * $pitch}]
set placed 0
dict for {side list} $pins {
  if {[llength $list] == 0} continue
  set length [expr {$side eq "north" || $side eq "south" ? $die_width : $die_height}]
  set positions {}
  set last -1e9
  foreach pin $list {
    lassign $pin position layer name
    set want [expr {max([target $side $position $name], $last + $spacing)}]
    set want [expr {$offset + ceil(($want - $offset) / $pitch - 1e-6) * $pitch}]
    lappend positions $want
    set last $want
  }
  set limit [expr {$length - 1.0}]
  for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $positions $index] <= $limit} break
    set moved [expr {$offset + floor(($limit - $offset) / $pitch) * $pitch}]
    lset positions $index $moved
    set limit [expr {$moved - $spacing}]
  }
  foreach pin $list position $positions {
    lassign $pin old layer name
    switch -- $side {
      west { set location [list 0 $position]; set size {0.084 0.024} }
      east { set location [list $die_width $position]; set size {0.084 0.024} }
      north { set location [list $position $die_height]; set size {0.024 0.084} }
      south { set location [list $position 0]; set size {0.024 0.084} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
  }
  puts [format "Pins: %d on the %s edge from %.3f to %.3f um" [llength $list] $side [lindex $positions 0] [lindex $positions end]]
}
puts [format "Pins: %d placed in release order, fill buffer from %.2f to %.2f um" $placed $fill_left $fill_right]
