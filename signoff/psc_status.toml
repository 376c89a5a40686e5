# Sign-off configuration of psc with the status registers, release 1.2
include = ["signoff/psc.limits.toml", "signoff/psc_shared.toml"]
name = "psc-status"
design = "build/status/design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/psc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_shift.sdc"]

[files]
synth = "build/status/synth/psc.v"
def = "build/status/results/asap7/psc/eco/6_final.def"
gds = "build/status/results/asap7/psc/eco/6_final.gds"

# Committed hand-off views against the rebuilt ones
[[rebuilt]]
committed = "handoff/psc-status/*.lib"
built = "build/status/views/*.lib"

[[rebuilt]]
committed = "handoff/psc-status/*.lef"
built = "build/status/views/*.lef"

[[rebuilt]]
committed = "handoff/psc-status/*.sdc"
built = "build/status/views/*.sdc"

[[rebuilt]]
committed = "handoff/psc-status/*.txt"
built = "build/views-status/*.txt"

# Release 1.1's routed layout stands, with new cells in free sites only
[frozen]
start = "build/compact/results/asap7/psc/eco/6_final.def"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds two read-only registers as an ECO on release 1.1's routed layout, and no cell, pin or clock of release 1.1 may move"

# Release 1.1's outline
[[goal]]
figure = "die_area_um2"
max = 31100

# No cell of release 1.1 moves
[[goal]]
figure = "cells_moved"
max = 0

# The margins that release 1.0 handed over and release 1.1 kept
[[goal]]
figure = "hold_slack_ns"
min = 0.0087

[[goal]]
figure = "setup_slack_ns"
min = 0.0499
