# Sign-off configuration of psc in the compact outline, release 1.1
include = ["signoff/psc.limits.toml", "signoff/psc_shared.toml"]
name = "psc-compact"
design = "design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/psc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_shift.sdc"]

[files]
synth = "build/compact/results/asap7/psc/base/1_synth.v"
def = "build/compact/results/asap7/psc/eco/6_final.def"
gds = "build/compact/results/asap7/psc/eco/6_final.gds"

# Committed hand-off views against the rebuilt ones
[[rebuilt]]
committed = "handoff/psc-compact/*.lib"
built = "build/compact/views/*.lib"

[[rebuilt]]
committed = "handoff/psc-compact/*.lef"
built = "build/compact/views/*.lef"

[[rebuilt]]
committed = "handoff/psc-compact/*.sdc"
built = "build/compact/views/*.sdc"

[[rebuilt]]
committed = "handoff/psc-compact/*.txt"
built = "build/views-compact/*.txt"

# Same ports on the same edges in the same order as release 1.0
[frozen]
start = "build/flow/results/asap7/psc/eco/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 1.1 is release 1.0 laid out again in a smaller outline, and the engine top keeps its connections to the block"

# 80% of release 1.0's die
[[goal]]
figure = "die_area_um2"
max = 31100

# Release 1.0's hold slack at FF, since the engine's flat timing may take 4 to 6 ps of it
[[goal]]
figure = "hold_slack_ns"
min = 0.0087
