# Window power from the SAIF files against the dump's figures

set scope $::env(SAIF_SCOPE)
set tolerance $::env(SAIF_TOLERANCE_PCT)

proc fail {message} {
  puts "saif power: FAIL $message"
  exit 1
}

# Read the design at the typical corner
puts "saif power: reading $::env(SAIF_DB)"
read_db $::env(SAIF_DB)
foreach library $::env(SAIF_LIBS) {
  read_liberty $library
}
read_sdc $::env(SAIF_SDC)
read_spef $::env(SAIF_SPEF)

# Compare each window with the power that the idle-power check read from the dump
set status 0
foreach pair $::env(SAIF_WINDOWS) {
  lassign [split $pair =] window saif
  if {![file exists $saif]} {
    fail "$saif is missing"
  }
  set reference [file join $::env(SAIF_DUMP_WORK) power_$window.json]
  if {![file exists $reference]} {
    fail "$reference, the dump's figure of the $window window, is missing"
  }

  read_saif -scope $scope $saif
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
    fail "the activity annotation of $saif could not be read"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  set report [file join $::env(SAIF_WORK) power_$window.json]
  report_power -digits 4 -format json > $report
  set cells {}
  foreach file [list $report $reference] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set groups {}
    foreach group {Macro Pad Total} {
      if {![regexp [format {"%s": \{[^\}]*"total": ([-+0-9.eE]+)} $group] $text -> value]} {
        fail "no $group power in $file"
      }
      dict set groups $group $value
    }
    lappend cells [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
  }
  lassign $cells from_saif from_dump
  set difference [expr {100.0 * ($from_saif - $from_dump) / $from_dump}]
  puts [format "saif power: %s: %.3f mW of standard cells from %s, %.3f mW from the dump, %+.3f%%, %.1f%% of pins annotated" \
    $window $from_saif $saif $from_dump $difference $coverage]
  if {$coverage < 95.0} {
    puts [format "saif power: FAIL %s gives activity to %.1f%% of the pins, under 95%%" $saif $coverage]
    set status 1
  }
  if {abs($difference) > $tolerance} {
    puts [format "saif power: FAIL the %s window differs from the dump by %+.3f%%, over %s%%" $window $difference $tolerance]
    set status 1
  }
}
if {$status} {
  exit 1
}
puts "saif power: passes"
