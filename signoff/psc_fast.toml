# Sign-off configuration of psc at 1.2 GHz, release 1.3
include = ["signoff/psc_fast.limits.toml", "signoff/psc_shared.toml"]
name = "psc-fast"
design = "build/fast/design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/psc_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_fast_shift.sdc"]

[files]
synth = "build/fast/results/asap7/psc/base/1_synth.v"
def = "build/fast/results/asap7/psc/eco/6_final.def"
gds = "build/fast/results/asap7/psc/eco/6_final.gds"

# Committed hand-off views against the rebuilt ones
[[rebuilt]]
committed = "handoff/psc-fast/*.lib"
built = "build/fast/views/*.lib"

[[rebuilt]]
committed = "handoff/psc-fast/*.lef"
built = "build/fast/views/*.lef"

[[rebuilt]]
committed = "handoff/psc-fast/*.sdc"
built = "build/fast/views/*.sdc"

[[rebuilt]]
committed = "handoff/psc-fast/*.txt"
built = "build/views-fast/*.txt"

# Release 1.1's ports, pins and outline, as release 1.2 handed them on
[frozen]
start = "build/status/results/asap7/psc/eco/6_final.def"
keep = ["ports", "pin_order", "outline"]
reason = "release 1.3 is release 1.2's function laid out anew for 1.2 GHz, and takes release 1.2's place in the engine with the same connections and outline"

# The hold margin that every release has handed over, since the engine's flat timing may take 4 to 6 ps of it
[[goal]]
figure = "hold_slack_ns"
min = 0.0087
