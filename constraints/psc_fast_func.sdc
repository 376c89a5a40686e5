# psc functional mode, 1.2 GHz grade (release 1.3)
#
# The constraints of release 1.0 (psc_func.sdc) with the core period at 833 ps: the outside port delays keep their
# values in ps, the scan ports take a fifth of the new period, and the crossings keep one core period.

# Clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that repair also sees the shift paths through
# the scan inputs of the flops.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the cells' derate.
foreach macro {fakeram_256x128 fakeram_32x46 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Command parser
set cmd_inputs [get_ports cmd_* -filter "direction == input"]
set_input_delay {*}$core_edge -max 375 $cmd_inputs
set_input_delay {*}$core_edge -min 0 $cmd_inputs
set cmd_outputs [get_ports cmd_* -filter "direction == output"]
set_output_delay {*}$core_edge -max 375 $cmd_outputs
set_output_delay {*}$core_edge -min 0 $cmd_outputs

# AXI4 read master
set axi_inputs [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$core_edge -max 515 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$core_edge -max 515 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# Unit register buses
set_input_delay {*}$core_edge -max 420 [get_ports unit_credit*]
set_input_delay {*}$core_edge -min 0 [get_ports unit_credit*]
set unit_outputs [get_ports unit_* -filter "direction == output"]
set_output_delay {*}$core_edge -max 470 $unit_outputs
set_output_delay {*}$core_edge -min 0 $unit_outputs

# Register ring
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_edge -max 1800 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_edge -max 1800 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan ports, a fifth of the period of the chain's clock
# Chains 0 to 6 run on clk and chain 7 on ring_clk. scan_en is a static input timed on clk, and its paths to the ring
# flops fall under the bound of the crossing.
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 166.6 $core_scan
set_input_delay {*}$core_edge -min 0 $core_scan
set_input_delay {*}$ring_edge -max 800 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 166.6 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$ring_edge -max 800 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# Reset inputs
# rst_n and ring_rst_n are asynchronous and feed only the first flop of a two-flop reset synchronizer. Each is
# launched from its own clock only so that the path is timed, bounded to one core period, and has no hold check,
# which has no meaning for an asynchronous input.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossing
# Requests and acknowledges cross through two-flop synchronizers, and the address and data that they qualify are
# held until the handshake returns. Bound every crossing path to one core period, so that held data settles before
# the synchronized request is seen, and drop hold between the unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Handshake lines into their first synchronizer stage
# The ring master's gap of six idle words after a write holds only while the request, acknowledge and discard lines
# reach their first stage within 450 ps, as the specification's register ring crossing states; the faster core clock
# only shortens the crossing, so the bound stays and is tighter than the held data's.
set_max_delay 450 -ignore_clock_latency -to [get_pins {u_config.u_request_sync.stage1_q*/D}]
set_max_delay 450 -ignore_clock_latency -to [get_pins {u_ring.u_response_sync.stage1_q*/D}]
