# Supply check

# Every supply pin joined
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open > 0} {
  error "Supply: $open supply pins are not connected"
}

# Every supply net reaches its pins through the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "Supply: every supply pin is connected and both grids pass"
