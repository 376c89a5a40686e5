# psc synthesis

set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries, slow corner, cells before macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Cells that scan or the flow cannot take
# Every flop must have a scan twin, and the platform bars the narrowest cells.
set_dont_use $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# Sources
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)

# Register names and polarity as written
# Registers keep their names so that equivalence and the scan script can pair them, and a flop never holds the
# complement of its register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their cells' names
# Logic is still optimised across the borders, and the flat netlist names every cell after its unit.
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
# A grade whose clock the default effort misses asks for more by SYNTH_EFFORT.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort

# Netlist and reports
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_design_area > $out/area.txt

# Cells by unit
set counts {}
set slvt 0
set total 0
foreach cell [get_cells *] {
  if {![regexp {^(u_[A-Za-z0-9_]+)[./]} [get_full_name $cell] -> unit]} {
    set unit top
  }
  dict incr counts $unit
  incr total
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set channel [open $out/units.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $counts] {
  puts $channel [format "%-20s %7d" $unit $count]
}
puts $channel [format "%-20s %7d" total $total]
puts $channel [format "%-20s %7d (%.1f%%)" slvt $slvt [expr {100.0 * $slvt / $total}]]
close $channel

# SLVT share
if {100.0 * $slvt / $total > $::env(SLVT_LIMIT)} {
  error [format "SLVT cells are %.1f%% of all, over the limit of %s%%" [expr {100.0 * $slvt / $total}] $::env(SLVT_LIMIT)]
}
