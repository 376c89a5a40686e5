# Sign-off configuration of psc with the repaired function, release 1.5
include = ["signoff/psc_fast.limits.toml", "signoff/psc_shared.toml"]
name = "psc-fix"
design = "build/fix/design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/psc_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_fast_shift.sdc"]

[files]
synth = "build/fix-base/results/asap7/psc/base/1_synth.v"
def = "build/fix/results/asap7/psc/eco/6_final.def"
gds = "build/fix/results/asap7/psc/eco/6_final.gds"

# Committed hand-off views against the rebuilt ones
[[rebuilt]]
committed = "handoff/psc-fix/*.lib"
built = "build/fix/views/*.lib"

[[rebuilt]]
committed = "handoff/psc-fix/*.lef"
built = "build/fix/views/*.lef"

[[rebuilt]]
committed = "handoff/psc-fix/*.sdc"
built = "build/fix/views/*.sdc"

[[rebuilt]]
committed = "handoff/psc-fix/*.txt"
built = "build/views-fix/*.txt"

# Release 1.4's ports, pins and outline
[frozen]
start = "build/spare/results/asap7/psc/eco/6_final.def"
keep = ["ports", "pin_order", "outline"]
reason = "release 1.5 is release 1.4's function with two faults repaired, laid out anew for 1.2 GHz, and takes release 1.4's place in the engine with the same connections and outline"

# The hold margin that every release has handed over, since the engine's flat timing may take 4 to 6 ps of it
[[goal]]
figure = "hold_slack_ns"
min = 0.0087
