# Sign-off configuration of psc
include = "signoff/psc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/psc/base/1_synth.v"
def = "build/flow/results/asap7/psc/eco/6_final.def"
gds = "build/flow/results/asap7/psc/eco/6_final.gds"

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/psc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_shift.sdc"]

# scan chains are stitched by the layout scripts
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, so the RTL and the synthesized netlist have no chains"

# raw reset inputs into their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a two-flop synchronizer on its own clock"

[power]
workload = "test=workload"
