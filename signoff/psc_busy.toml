# Sign-off configuration of psc with cmd_busy over a prefetch's allocation, release 1.6
include = ["signoff/psc_fast.limits.toml", "signoff/psc_shared.toml"]
name = "psc-busy"
design = "build/busy/design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/psc_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_fast_shift.sdc"]

[files]
synth = "build/busy/synth/psc.v"
def = "build/busy/results/asap7/psc/eco/6_final.def"
gds = "build/busy/results/asap7/psc/eco/6_final.gds"

# Committed hand-off views against the rebuilt ones
[[rebuilt]]
committed = "handoff/psc-busy/*.lib"
built = "build/busy/views/*.lib"

[[rebuilt]]
committed = "handoff/psc-busy/*.lef"
built = "build/busy/views/*.lef"

[[rebuilt]]
committed = "handoff/psc-busy/*.sdc"
built = "build/busy/views/*.sdc"

[[rebuilt]]
committed = "handoff/psc-busy/*.txt"
built = "build/views-busy/*.txt"

# Release 1.5's layout below the metal
[frozen]
start = "build/fix/results/asap7/psc/eco/6_final.def"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.6 changes release 1.5's routed layout in metal and via layers only, by connecting a spare AND2 and a spare BUFx2, so no cell, fill cell, pin or clock of release 1.5 may be added, moved, removed or resized"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The hold margin that every release has handed over
[[goal]]
figure = "hold_slack_ns"
min = 0.0087

# Release 1.5's setup at SS less 2 ps, since only the rerouted nets change
[[goal]]
figure = "setup_slack_ns"
min = 0.0202
