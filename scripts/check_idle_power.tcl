# Idle standard-cell power against the sustained workload

set limit $::env(OWN_IDLE_LIMIT_PCT)
set dump $::env(OWN_VCD)
set scope $::env(OWN_VCD_SCOPE)
set work $::env(OWN_WORK)

proc fail {message} {
  puts "idle power: FAIL $message"
  exit 1
}

# Take the windows from the workload's own log
set figures {}
set verdict ""
set handle [open $::env(OWN_SIM_LOG)]
while {[gets $handle line] >= 0} {
  if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
    dict set figures $name $value
  } elseif {$line in {"BENCH PASS" "BENCH FAIL"}} {
    set verdict $line
  }
}
close $handle
if {$verdict ne "BENCH PASS"} {
  fail "the workload run in $::env(OWN_SIM_LOG) did not pass, so its activity is no workload"
}
foreach name {sustained_start_ns sustained_end_ns idle_start_ns idle_end_ns} {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    fail "the workload printed no FIGURE $name"
  }
}

# Convert the windows to the dump's time steps
set handle [open $dump]
set header [read $handle 4096]
close $handle
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
  fail "no timescale in the header of $dump"
}
set per_ns [expr {[dict get {s 1e-9 ms 1e-6 us 1e-3 ns 1.0 ps 1e3 fs 1e6} $unit] / double($step)}]
set windows {}
foreach window {sustained idle} {
  set begin [dict get $figures ${window}_start_ns]
  set end [dict get $figures ${window}_end_ns]
  if {$end <= $begin} {
    fail "the $window window ends at $end ns, before its start at $begin ns"
  }
  dict set windows $window [list [expr {round($begin * $per_ns)}] [expr {round($end * $per_ns)}] $begin $end]
}
if {[info exists ::env(OWN_DUMP_FROM_NS)] && [dict get $figures sustained_start_ns] < $::env(OWN_DUMP_FROM_NS)} {
  fail "the dump starts at $::env(OWN_DUMP_FROM_NS) ns, after the sustained window"
}

# Read the design at the typical corner
puts "idle power: reading $::env(OWN_DB)"
read_db $::env(OWN_DB)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_sdc $::env(OWN_SDC)
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  read_spef $::env(OWN_SPEF)
  set parasitics "extracted parasitics"
} else {
  source $::env(OWN_RC)
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Power of each window from its own activity
# The dump holds the design's nets alone, so each net's activity goes to every pin on it. The macros' power is left
# out, because the target is the standard cells'.
set results {}
dict for {window times} $windows {
  lassign $times begin end begin_ns end_ns
  puts "idle power: $window window, $begin_ns to $end_ns ns of $dump"
  read_vcd -scope $scope -nets -begin_time $begin -end_time $end $dump
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
    fail "the activity annotation of the $window window could not be read"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$coverage < 95.0} {
    fail [format "the dump gives activity to %.1f%% of the pins in the %s window, under 95%%" $coverage $window]
  }
  set report [file join $work power_$window.json]
  report_power -digits 4 -format json > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp [format {"%s": \{[^\}]*"total": ([-+0-9.eE]+)} $group] $text -> value]} {
      fail "no $group power in $report"
    }
    dict set groups $group $value
  }
  set cells [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
  dict set results $window $cells
  puts [format "idle power: %s: %.3f mW of standard cells (sequential %.3f, combinational %.3f, clock %.3f), %.3f mW of macros left out, %.1f%% of pins annotated" \
    $window $cells [expr {1000.0 * [dict get $groups Sequential]}] [expr {1000.0 * [dict get $groups Combinational]}] \
    [expr {1000.0 * [dict get $groups Clock]}] [expr {1000.0 * [dict get $groups Macro]}] $coverage]
}

set sustained [dict get $results sustained]
if {$sustained <= 0.0} {
  fail "the sustained workload draws no standard-cell power"
}
set share [expr {100.0 * [dict get $results idle] / $sustained}]
puts [format "idle power: idle %.3f mW is %.2f%% of the sustained %.3f mW (limit %s%%), typical corner, %s" \
  [dict get $results idle] $share $sustained $limit $parasitics]
if {$share > $limit} {
  fail [format "idle power is %.2f%% of the sustained figure, over %s%%" $share $limit]
}
puts "idle power: passes"
