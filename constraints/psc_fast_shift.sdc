# psc scan shift mode, 1.2 GHz grade (release 1.3)
#
# The shift constraints of release 1.0 (psc_shift.sdc), with the reset inputs and the crossings bounded to the
# grade's core period of 833 ps, as in its functional mode.

# Clocks
# Both clocks shift at 200 MHz from the tester.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan enable
# Shift mode holds scan_en high, so every scanned flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Every port, a fifth of the period
# Ports of the core and scan_en take clk. The ring ports and chain 7 take ring_clk.
set core_inputs [get_ports {cmd_* axi_* unit_credit* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set_input_delay {*}$core_edge -max 1000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set ring_inputs [get_ports {ring_in_* scan_in[7]}]
set_input_delay {*}$ring_edge -max 1000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs

set core_outputs [get_ports {cmd_* axi_* unit_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set_output_delay {*}$core_edge -max 1000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_edge -max 1000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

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
# The two clocks come from separate tester channels and are not related. The functional crossings keep the bound
# of the functional mode, and hold between the clocks is dropped.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
