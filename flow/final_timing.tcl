# Final timing by corner

source [file join [file dirname [info script]] measure.tcl]

# Read the extracted parasitics for each corner
# The stock report reads the file once for all corners, which leaves fast-corner hold a few ps off sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Figures
measure_slack "final"
measure_clock clk "final"
measure_clock ring_clk "final"
measure_clock_slew clk "final"
measure_cells "final"

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1

# Scan enable tree
# scan_en must reach the scan flops through buffers, with no net of the tree driving more than a leaf cluster. Hold
# repair may put a delay cell at the port, and the walk passes through it.
set block [ord::get_db_block]
set queue [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    incr buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend queue [$output getNet]
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "Scan: scan_en reaches its loads through $buffers buffers, at most $widest loads a net"
