# Spare cell insertion

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] measure.tcl]

# Load release 1.3's routed design with its extracted parasitics
set source_results $::env(ECO_SOURCE)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_results/6_final.odb
read_sdc $source_results/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_results/6_final.spef
}
measure_slack "before the spares"
measure_cells "before the spares"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan and the cluster places
set cluster_cells {}
set handle [open $::env(SPARE_PLAN)]
while {[gets $handle line] >= 0} {
  set words [regsub {#.*} $line ""]
  switch -- [lindex $words 0] {
    cell { lappend cluster_cells [lindex $words 1] [lindex $words 2] [lindex $words 3] }
    tie { lassign [lrange $words 1 2] tie_master tie_pin }
  }
}
close $handle
set targets {}
set handle [open $::env(SPARE_TARGETS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [llength $line] != 4} {
    continue
  }
  lappend targets $line
}
close $handle
puts "Spares: [llength $targets] clusters of [expr {[llength $cluster_cells] / 3}] kinds"

# Take out the fill and fix every cell of release 1.3
remove_fillers
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed_cells $inst
  }
}
global_route -start_incremental

# Find the free sites of every row
# A site is free where no cell, macro halo or placement blockage covers it. Soft blockages count too, because
# they keep the routing channels at the bank mouths. Every row has the same height.
set halo [expr {round(2.16 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  set row_height [$box dy]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_base [lindex $row_ys 0]
set covers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend covers [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken {}
foreach cover $covers {
  lassign $cover cx0 cy0 cx1 cy1
  set first [expr {max(0, ($cy0 - $row_base) / $row_height)}]
  for {set index $first} {$row_base + $index * $row_height < $cy1} {incr index} {
    set row_y [expr {$row_base + $index * $row_height}]
    if {$row_y + $row_height > $cy0} {
      dict lappend taken $row_y [list $cx0 $cx1]
    }
  }
}
set free {}
set free_sites 0
foreach row_y $row_ys {
  set occupied {}
  if {[dict exists $taken $row_y]} {
    set occupied [lsort -integer -index 0 [dict get $taken $row_y]]
  }
  set spans {}
  foreach segment [dict get $rows $row_y] {
    lassign $segment x0 x1 site orient
    set cursor $x0
    foreach interval $occupied {
      lassign $interval ox0 ox1
      if {$ox1 <= $cursor || $ox0 >= $x1} {
        continue
      }
      set end [expr {$x0 + (($ox0 - $x0) / $site) * $site}]
      if {$end > $cursor} {
        lappend spans [list $cursor $end]
      }
      set cursor [expr {max($cursor, $x0 + (($ox1 - $x0 + $site - 1) / $site) * $site)}]
    }
    if {$cursor < $x1} {
      lappend spans [list $cursor $x1]
    }
  }
  dict set free $row_y [list $orient $site $spans]
  foreach span $spans {
    incr free_sites [expr {([lindex $span 1] - [lindex $span 0]) / $site}]
  }
}
puts "Spares: $free_sites free sites in [llength $row_ys] rows"

# Place a cell at the free span nearest a point
# Rows are searched outwards from the point's row until no nearer one can be left.
proc place_near {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_cost {}
  set centre_row [expr {($y - $::row_base) / $::row_height}]
  set row_count [llength $::row_ys]
  for {set offset 0} {$offset < $row_count} {incr offset} {
    foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
      if {$index < 0 || $index >= $row_count} {
        continue
      }
      set row_y [expr {$::row_base + $index * $::row_height}]
      if {![dict exists $::free $row_y]} {
        continue
      }
      lassign [dict get $::free $row_y] orient site spans
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      foreach span $spans {
        lassign $span x0 x1
        if {$x1 - $x0 < $width} {
          continue
        }
        set left [expr {$x - $width / 2}]
        set left [expr {$x0 + (($left - $x0) / $site) * $site}]
        set left [expr {min(max($left, $x0), $x1 - $width)}]
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $span $left]
        }
      }
    }
    if {$best_cost ne "" && ($offset - 1) * $::row_height > $best_cost} {
      break
    }
  }
  if {$best eq ""} {
    error "Spares: no free site for [$inst getName]"
  }
  lassign $best row_y span left
  lassign [dict get $::free $row_y] orient site spans
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  lassign $span x0 x1
  set spans [lsearch -all -inline -not -exact $spans $span]
  if {$left > $x0} {
    lappend spans [list $x0 $left]
  }
  if {$left + $width < $x1} {
    lappend spans [list [expr {$left + $width}] $x1]
  }
  dict set ::free $row_y [list $orient $site $spans]
}

# Free area in a box around a point
proc free_area {x y half} {
  set area 0
  foreach row_y $::row_ys {
    if {$row_y + $::row_height <= $y - $half || $row_y >= $y + $half} continue
    lassign [dict get $::free $row_y] orient site spans
    foreach span $spans {
      lassign $span x0 x1
      set overlap [expr {min($x1, $x + $half) - max($x0, $x - $half)}]
      if {$overlap > 0} {
        incr area [expr {$overlap * $::row_height}]
      }
    }
  }
  return $area
}

# Move a cluster's place to the nearest point with room for it
# A place at the foot of a bank channel or beside a macro can have too few free sites near it, and the cluster would
# then spread along the channel. Candidates are the free spans within 20 um, nearest first.
proc cluster_anchor {x y needed} {
  set half [expr {round(3.0 * $::dbu)}]
  set window [expr {round(20.0 * $::dbu)}]
  set candidates {}
  foreach row_y $::row_ys {
    set centre_y [expr {$row_y + $::row_height / 2}]
    if {abs($centre_y - $y) > $window} continue
    lassign [dict get $::free $row_y] orient site spans
    foreach span $spans {
      lassign $span x0 x1
      set candidate_x [expr {min(max($x, $x0), $x1)}]
      set cost [expr {abs($candidate_x - $x) + abs($centre_y - $y)}]
      if {$cost <= $window} {
        lappend candidates [list $cost $candidate_x $centre_y]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost candidate_x candidate_y
    if {[free_area $candidate_x $candidate_y $half] >= $needed} {
      return [list $candidate_x $candidate_y]
    }
  }
  return [list $x $y]
}

# Place each cluster and tie its inputs low
# Clock, scan and data inputs all go to the cluster's tie cell, so no spare flop is clocked or chained until a fix
# connects it.
set cluster_room [$db findMaster $tie_master]
set cluster_room [expr {[$cluster_room getWidth] * [$cluster_room getHeight]}]
foreach {kind master count} $cluster_cells {
  set cell_master [$db findMaster $master]
  incr cluster_room [expr {$count * [$cell_master getWidth] * [$cell_master getHeight]}]
}
set cluster_room [expr {3 * $cluster_room}]
set spares {}
foreach target $targets {
  lassign $target number unit x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  lassign [cluster_anchor $x $y $cluster_room] x y
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_c${number}_tie]
  place_near $tie $x $y
  set low [odb::dbNet_create $block spare_c${number}_low]
  [$tie findITerm $tie_pin] connect $low
  lappend spares $tie
  foreach {kind master count} $cluster_cells {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
      error "Spares: no master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $cell_master spare_c${number}_$kind$index]
      place_near $inst $x $y
      foreach pin [$inst getITerms] {
        set term [$pin getMTerm]
        if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
          $pin connect $low
        }
      }
      lappend spares $inst
    }
  }

  # Keep the cluster together
  # A place beside a macro can leave sites on both sides of it, which would split the cluster.
  set spread 0
  foreach inst $spares {
    if {![string match spare_c${number}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set spread [expr {max($spread, $distance)}]
  }
  puts [format "Spares: cluster %s of %s planned at %.1f %.1f um, placed at %.1f %.1f um, cells within %.1f um" \
    $number $unit $x_um $y_um [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$spread / double($dbu)}]]
  if {$spread > $::env(SPARE_SPREAD_UM) * $dbu} {
    error "Spares: cluster $number spreads over more than $::env(SPARE_SPREAD_UM) um from its place"
  }
}
puts "Spares: placed [llength $spares] cells"
global_connect
check_placement -verbose

# Route the tie nets
# Only the new nets lack wires. The router also moves some of release 1.3's wires beside the new cells to keep its
# spacing, but changes no connection.
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Restore release 1.3's cells and fill again
# The spares stay fixed, so that no later placement moves them.
foreach inst $fixed_cells {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "Spares: the design has unrouted nets"
}
measure_cells "after the spares"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
