# Sign-off configuration of psc with spare cells, release 1.4
include = ["signoff/psc_fast.limits.toml", "signoff/psc_shared.toml"]
name = "psc-spare"
design = "build/spare/design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/psc_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_fast_shift.sdc"]

[files]
synth = "build/fast/results/asap7/psc/base/1_synth.v"
def = "build/spare/results/asap7/psc/eco/6_final.def"
gds = "build/spare/results/asap7/psc/eco/6_final.gds"

# Committed hand-off views against the rebuilt ones
[[rebuilt]]
committed = "handoff/psc-spare/*.lib"
built = "build/spare/views/*.lib"

[[rebuilt]]
committed = "handoff/psc-spare/*.lef"
built = "build/spare/views/*.lef"

[[rebuilt]]
committed = "handoff/psc-spare/*.sdc"
built = "build/spare/views/*.sdc"

[[rebuilt]]
committed = "handoff/psc-spare/*.txt"
built = "build/views-spare/*.txt"

# Release 1.3's routed layout stands, with the spares in free sites only
[frozen]
start = "build/fast/results/asap7/psc/eco/6_final.def"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.4 adds spare cells to release 1.3's routed layout, and no cell, pin or clock of release 1.3 may move. The spares are excepted because the clock tree item counts every added flop, and the spare flops are added with CLK tied low, on no clock net"
except = ["spare_*"]

# No cell of release 1.3 moves
[[goal]]
figure = "cells_moved"
max = 0

# The hold margin that every release has handed over
[[goal]]
figure = "hold_slack_ns"
min = 0.0087

# Release 1.3's setup at SS less 2 ps, since no spare sits on a timing path
[[goal]]
figure = "setup_slack_ns"
min = 0.0274
