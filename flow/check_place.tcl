# Placement checks

set block [ord::get_db_block]
set failures {}

# Constraints reach every endpoint
set report $::env(REPORTS_DIR)/3_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  lappend failures "unconstrained endpoints or unclocked registers, see $report"
}

# Macros inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# Supply pins of the cells that placement added
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "Check: $failure"
  }
  error "Check: [llength $failures] placement faults"
}
puts "Check: constraints, macros, supplies and placement are clean"
