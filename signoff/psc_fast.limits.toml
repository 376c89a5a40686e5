# Pipeline state cache and binder, 1.2 GHz grade: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

# core clock, 1.2 GHz, a sixth of the 7.2 Gb/s HBM3 pin rate of the faster grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# register ring clock, 250 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift, 200 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.120]

# The delays outside the block keep their 1.067 GHz values in ns, so the block's share of each port path
# is 104 ps shorter than in the 1.067 GHz grade.

# command parser
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# AXI4 read master to the L2 fabric, across the engine
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# unit register buses: credits in, writes out
[[timing.port]]
name = ["unit_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan ports in functional mode, and every port during shift: a fifth of the period for the tester
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"

# macro power for the static drop, added to each instance's own
[power.macro_mw]
fakeram_256x128 = 2.0
fakeregfile_64x64 = 0.6
fakeram_32x46 = 0.4

# sustained hit binds: 16 cycles a full block at four lanes, scaled to the six lanes set at the first synthesis,
# ceil(64 / 6) = 11 cycles
[[goal]]
figure = "bench_bind_cycles"
max = 11

[[goal]]
figure = "bench_lanes"
min = 6
max = 6

# the compact outline, so that the faster grade takes the same place in the engine
[[goal]]
figure = "die_area_um2"
max = 31100
