# Status registers ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] measure.tcl]

# Load release 1.1's routed design with its extracted parasitics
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
# Synthesis appends the flop's type after a dollar sign, so the name must be followed by one. The database keeps
# the brackets of a bus bit escaped.
proc register_cell {register} {
  set prefix "[string map {\[ \\\[ \] \\\]} $register]\$"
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

# Net of a register's state, inverted
# ASAP7's scan flops have only the inverted output, and the new logic is built for it.
proc inverted_state {register} {
  set inst [register_cell $register]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "ECO: $register has no connected QN output"
  }
  lappend ::touched_nets [$pin getNet]
  return [$pin getNet]
}

# Net at a register's D pin
proc next_state {register} {
  set pin [[register_cell $register] findITerm D]
  if {[$pin getNet] eq "NULL"} {
    error "ECO: the D pin of $register is not connected"
  }
  lappend ::touched_nets [$pin getNet]
  return [$pin getNet]
}

# Add a cell beside an anchor cell and connect its pins
# The cell starts at the anchor's place and is legalized with every other cell fixed.
proc add_cell {name master anchor connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master eco_$name]
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block eco_${name}_net]
  lappend ::new_nets $net
  return $net
}

set touched_nets {}
set new_cells {}
set new_nets {}

# Take out the fill and fix every cell of release 1.1
remove_fillers
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed_cells $inst
  }
}
set old_cells [get_cells *]
set old_nets [get_nets *]
global_route -start_incremental

# Decode a read of 0x04 or 0x05 taken by the core
# The read is taken while the synchronized request is high and the acknowledge, discard, stale and write flags are
# low, exactly as the register file's read strobe.
set select_anchor [register_cell u_config.acknowledge_q]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [inverted_state u_ring.address_q\[$bit\]]
}
set idle [add_net select_idle]
add_cell select_idle AND4x1_ASAP7_75t_L $select_anchor [list \
  A [inverted_state u_config.acknowledge_q] B [inverted_state u_config.discard_q] \
  C [inverted_state u_config.stale_q] D [inverted_state u_ring.write_q] Y $idle]
set high [add_net select_high]
add_cell select_high AND4x1_ASAP7_75t_L $select_anchor [list \
  A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 4] Y $high]
set request [add_net select_request]
add_cell select_request NOR2x1_ASAP7_75t_L $select_anchor [list \
  A [inverted_state u_config.u_request_sync.stage2_q] B [lindex $address 2] Y $request]
set select [add_net select]
add_cell select AND5x1_ASAP7_75t_L $select_anchor [list \
  A $idle B $high C $request D [lindex $address 3] E [lindex $address 1] Y $select]
set address_0 [add_net address_0]
add_cell address_0 INVx1_ASAP7_75t_L $select_anchor [list A [lindex $address 0] Y $address_0]
set select_status [add_net select_status]
add_cell select_status AND2x2_ASAP7_75t_L $select_anchor [list A $select B [lindex $address 0] Y $select_status]
set select_wait [add_net select_wait]
add_cell select_wait AND2x2_ASAP7_75t_L $select_anchor [list A $select B $address_0 Y $select_wait]

# Binds in flight, from the scoreboard's count
set status {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register u_scoreboard.count_q\[$bit\]
  set net [add_net binds_$bit]
  add_cell binds_$bit INVx2_ASAP7_75t_L [register_cell $register] [list A [inverted_state $register] Y $net]
  lappend status $net
}

# Invalidates held, as the sum of the two held flags
set held_anchor [register_cell u_scoreboard.held_valid_q\[0\]]
set held_0 [inverted_state u_scoreboard.held_valid_q\[0\]]
set held_1 [inverted_state u_scoreboard.held_valid_q\[1\]]
set net [add_net invalidates_0]
add_cell invalidates_0 XOR2x1_ASAP7_75t_L $held_anchor [list A $held_0 B $held_1 Y $net]
lappend status $net
set net [add_net invalidates_1]
add_cell invalidates_1 NOR2x1_ASAP7_75t_L $held_anchor [list A $held_0 B $held_1 Y $net]
lappend status $net

# Miss entries busy, as the count of entries whose state is not free
set busy {}
for {set entry 0} {$entry < 4} {incr entry} {
  set pins {}
  foreach pin {A B C} bit {0 1 2} {
    lappend pins $pin [inverted_state u_miss.entry_state_q\[$entry\]\[$bit\]]
  }
  set net [add_net busy_$entry]
  add_cell busy_$entry NAND3x1_ASAP7_75t_L [register_cell u_miss.entry_state_q\[$entry\]\[0\]] [concat $pins Y $net]
  lappend busy $net
}
set miss_anchor [register_cell u_miss.entry_state_q\[1\]\[0\]]
set miss_nets {}
foreach {name master inputs} [list \
  sum_01 XOR2x1_ASAP7_75t_L [list [lindex $busy 0] [lindex $busy 1]] \
  carry_01 AND2x2_ASAP7_75t_L [list [lindex $busy 0] [lindex $busy 1]] \
  sum_23 XOR2x1_ASAP7_75t_L [list [lindex $busy 2] [lindex $busy 3]] \
  carry_23 AND2x2_ASAP7_75t_L [list [lindex $busy 2] [lindex $busy 3]] \
  misses_0 XOR2x1_ASAP7_75t_L {sum_01 sum_23} \
  misses_2 AND2x2_ASAP7_75t_L {carry_01 carry_23} \
  sums_both AND2x2_ASAP7_75t_L {sum_01 sum_23} \
  carry_one XOR2x1_ASAP7_75t_L {carry_01 carry_23} \
  misses_1 OR2x2_ASAP7_75t_L {carry_one sums_both}] {
  set pins {}
  foreach pin {A B} input $inputs {
    if {[dict exists $miss_nets $input]} {
      set input [dict get $miss_nets $input]
    }
    lappend pins $pin $input
  }
  dict set miss_nets $name [add_net $name]
  add_cell $name $master $miss_anchor [concat $pins Y [dict get $miss_nets $name]]
}
lappend status [dict get $miss_nets misses_0] [dict get $miss_nets misses_1] [dict get $miss_nets misses_2]

# Credit waits, taken at the drain's held flags
set credit_wait {}
for {set unit 0} {$unit < 8} {incr unit} {
  set register u_drain.held_valid\[$unit\]
  set net [add_net credit_wait_$unit]
  add_cell credit_wait_$unit BUFx2_ASAP7_75t_L [register_cell $register] [list A [next_state $register] Y $net]
  lappend credit_wait $net
}

# Put the fields in front of the read data flops
# Release 1.1 reads zero at both addresses, so ORing the field into the flop's data gives the new value there and
# leaves every other address as it was.
for {set bit 0} {$bit < 9} {incr bit} {
  set flop [register_cell u_config.read_data_q\[$bit\]]
  set data_pin [$flop findITerm D]
  set old_data [$data_pin getNet]
  lappend touched_nets $old_data
  set new_data [add_net read_data_$bit]
  $data_pin disconnect
  $data_pin connect $new_data
  if {$bit < 8} {
    add_cell read_data_$bit AO221x1_ASAP7_75t_L $flop [list A1 $select_status A2 [lindex $status $bit] \
      B1 $select_wait B2 [lindex $credit_wait $bit] C $old_data Y $new_data]
  } else {
    add_cell read_data_$bit AO21x1_ASAP7_75t_L $flop [list A1 $select_status A2 [lindex $status $bit] \
      B $old_data Y $new_data]
  }
}
puts "ECO: added [llength $new_cells] cells and [llength $new_nets] nets, and taps on [llength [lsort -unique $touched_nets]] nets of release 1.1"

# Keep release 1.1's cells and signal nets out of repair
# The supply nets stay free, because global connection skips a net that is not to be touched.
set_dont_touch $old_cells
set_dont_touch $old_nets
unset_dont_touch [get_nets {VDD VSS}]
global_connect

# Legalize the new cells into free sites
detailed_placement
check_placement -verbose

# Repair slew and setup on the new nets only
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
check_placement -verbose
puts "ECO: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_*]] cells carry the ECO prefix after repair"

# Route the changed nets again
# Every net that gained or lost a pin loses its old wires, so the router takes it as a new net.
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
measure_slack "ECO placed"

# Report the worst new paths
report_checks -path_delay max -through [get_nets eco_*] -fields {fanout cap slew} -digits 1
report_checks -path_delay min -through [get_nets eco_*] -digits 1
report_checks -path_delay max -digits 1

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Restore the placement status of release 1.1's cells and fill again
foreach inst $fixed_cells {
  $inst setPlacementStatus PLACED
}
unset_dont_touch $old_cells
unset_dont_touch $old_nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
measure_cells "after the ECO"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
