# Sign-off configuration of psc, release 1.0
include = ["signoff/psc.limits.toml", "signoff/psc_shared.toml"]
design = "design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/psc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_shift.sdc"]

[files]
synth = "build/flow/results/asap7/psc/base/1_synth.v"
def = "build/flow/results/asap7/psc/eco/6_final.def"
gds = "build/flow/results/asap7/psc/eco/6_final.gds"

# Committed hand-off views against the rebuilt ones
[[rebuilt]]
committed = "handoff/psc/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "handoff/psc/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "handoff/psc/*.sdc"
built = "build/flow/views/*.sdc"

[[rebuilt]]
committed = "handoff/psc/*.txt"
built = "build/views/*.txt"
