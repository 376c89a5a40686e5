# Busy term metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] measure.tcl]

# Load release 1.5's routed design with its extracted parasitics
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
measure_slack "before the ECO"
measure_cells "before the ECO"

set db [ord::get_db]
set block [ord::get_db_block]

# Find a register of the RTL by its name
# Synthesis appends the flop's type after a dollar sign, so the name must be followed by one.
proc register_cell {register} {
  set prefix "$register\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] cells match the register $register"
  }
  return [lindex $found 0]
}

# Find the output pin that drives a net
proc net_driver {net} {
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    error "ECO: [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Follow buffers and inverters back from a net to the cell that drives them
# Returns that cell and the number of inverters passed.
proc source_cell {net} {
  set inst [[net_driver $net] getInst]
  set inversions 0
  while {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
    if {$kind eq "INV"} {
      incr inversions
    }
    set inst [[net_driver [[$inst findITerm A] getNet]] getInst]
  }
  return [list $inst $inversions]
}

# Find the idle term at the busy flop
# The flop's data is a two-input NOR of the synchronized core reset and the AND of every unit's idle term, so
# busy_q is set when the block is out of reset and some unit is busy.
set busy_flop [register_cell busy_q]
set gate [[net_driver [[$busy_flop findITerm D] getNet]] getInst]
while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
  set gate [[net_driver [[$gate findITerm A] getNet]] getInst]
}
if {![string match NOR2* [[$gate getMaster] getName]]} {
  error "ECO: busy_q's data comes from [$gate getName] ([[$gate getMaster] getName]), not a two-input NOR"
}
# The reset input must reach the synchronizer's inverted output through an even number of inverters, so that it
# carries rst and not its complement.
set reset_cell [register_cell u_core_reset_sync.stage2_q]
set idle_pin {}
foreach name {A B} {
  set pin [$gate findITerm $name]
  lassign [source_cell [$pin getNet]] source inversions
  if {$source eq $reset_cell} {
    if {$inversions % 2 != 0} {
      error "ECO: [$gate getName]/$name takes the core reset through $inversions inverters, so it carries ~rst"
    }
    set reset_pin $pin
  } else {
    set idle_pin $pin
  }
}
if {$idle_pin eq "" || ![info exists reset_pin]} {
  error "ECO: [$gate getName] does not take the core reset on one input and the idle term on the other"
}
set idle_net [$idle_pin getNet]
puts "ECO: busy_q's data gate [$gate getName], idle term [$idle_net getName] on pin [[$idle_pin getMTerm] getName]"

# Find the inverted allocation register
# ASAP7's scan flops have only the inverted output, which is the idle sense that the AND needs. Synthesis keeps
# every register's polarity, and sign-off's equivalence checks of the final netlist are what prove it here.
set allocate_flop [register_cell u_lookup.allocate_valid_q]
set allocate_net [[$allocate_flop findITerm QN] getNet]
if {$allocate_net eq "NULL"} {
  error "ECO: u_lookup.allocate_valid_q has no connected QN output"
}

# Find the unused spare of a kind nearest a cell
# A spare is unused while every input is on its cluster's tie net and its output is open.
proc nearest_spare {kind anchor} {
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_c(\\d\\d)_${kind}\\d+\$" [$inst getName] -> cluster]} {
      continue
    }
    set unused 1
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isInputSignal]} {
        set unused [expr {$unused && $net ne "NULL" && [$net getName] eq "spare_c${cluster}_low"}]
      } elseif {[$pin isOutputSignal]} {
        set unused [expr {$unused && $net eq "NULL"}]
      }
    }
    if {!$unused} {
      continue
    }
    set distance [cell_distance $inst $anchor]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no unused spare $kind is left"
  }
  puts [format "ECO: spare %s (%s), %.2f um from %s" [$best getName] [[$best getMaster] getName] \
    [expr {$best_distance / double([$::block getDbUnitsPerMicron])}] [$anchor getName]]
  return $best
}

# Manhattan distance between two cells' centres
proc cell_distance {first second} {
  set one [$first getBBox]
  set two [$second getBBox]
  return [expr {(abs([$one xMin] + [$one xMax] - [$two xMin] - [$two xMax])
               + abs([$one yMin] + [$one yMax] - [$two yMin] - [$two yMax])) / 2}]
}

# Take the AND2 nearest the NOR
set spare [nearest_spare and2 $gate]
set spares [list $spare]
set tie_nets [list [[$spare findITerm A] getNet]]

# Buffer a long branch of the allocation net
# A fix wire longer than BUSY_BUFFER_UM gets a spare BUFx2 beside the net's nearest pin, so that the register's
# other loads do not carry the new wire.
set nearest {}
foreach pin [$allocate_net getITerms] {
  set distance [cell_distance [$pin getInst] $spare]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest [$pin getInst]
    set nearest_distance $distance
  }
}
set branch_um [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]
puts [format "ECO: the allocation net's nearest pin, on %s, is %.2f um from the AND2" [$nearest getName] $branch_um]
set buffer {}
if {$branch_um > $::env(BUSY_BUFFER_UM)} {
  set buffer [nearest_spare buf $nearest]
  lappend spares $buffer
  lappend tie_nets [[$buffer findITerm A] getNet]
}

# Start the incremental route before the connections change
global_route -start_incremental

# Gate the idle term with the allocation register
# The NOR's idle input moves to the spare's output, so busy_q is also set while a compare's outcome waits in
# the allocation register.
set touched_nets [concat $tie_nets [list $idle_net $allocate_net]]
set allocate_input $allocate_net
if {$buffer ne ""} {
  set allocate_input [odb::dbNet_create $block eco_busy_allocate]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $allocate_net
  [$buffer findITerm Y] connect $allocate_input
  lappend touched_nets $allocate_input
  puts "ECO: [$buffer getName] drives [$allocate_input getName] from [$allocate_net getName]"
}
set gated_net [odb::dbNet_create $block eco_busy_idle]
foreach name {A B} {
  [$spare findITerm $name] disconnect
}
[$spare findITerm A] connect $idle_net
[$spare findITerm B] connect $allocate_input
[$spare findITerm Y] connect $gated_net
$idle_pin disconnect
$idle_pin connect $gated_net
lappend touched_nets $gated_net
puts "ECO: [$spare getName] joins [$idle_net getName] and [$allocate_input getName] into [$gated_net getName]"

# Route the changed nets again
# Every net that gained or lost a pin loses its old wires, so the router takes it as a new net. No cell is added,
# moved or resized, and the fill stays, so only metal and via layers change.
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
measure_slack "ECO routed globally"

# Report the worst paths through the new net
report_checks -path_delay max -through [get_nets eco_busy_*] -fields {fanout cap slew} -digits 1
report_checks -path_delay min -through [get_nets eco_busy_*] -digits 1
report_checks -path_delay max -through $allocate_net -fields {fanout cap slew} -digits 1

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_placement -verbose

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
measure_cells "after the ECO"

# List the spare for the spare check and the hand-off list
set handle [open $::env(RESULTS_DIR)/spares_used.txt w]
foreach inst $spares {
  puts $handle [$inst getName]
}
close $handle

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
