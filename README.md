# psc: pipeline state cache and binder

`psc` turns bind requests from a GPU command processor's parser into register writes on eight unit register buses.
It caches 128 serialized state blocks of 256 bytes in four ways of 32 sets, fetches misses over a read-only AXI4 port, expands each block's records into register writes on six lanes and delivers them through a double-buffered image store.
It is one flat block on ASAP7 with a 1.067 GHz core clock, a 250 MHz register ring, 22 SRAM macros and about 58,000 cells after layout.

<img src="doc/psc_layout.png" width="480" alt="Layout of psc">

The picture is the routed layout of run R07 (data banks along the south edge, tags and aligner above them, fill buffer under the AXI pins, image store on the east edge), drawn by `make picture` from the final DEF.

**Status: not signed off.** Run R07, the last whole sign-off, passed every design check and failed only the comparison with the figures recorded from R06.

## Targets and results

Run R07 is the whole sign-off of commit 10c36b7 by `make signoff` (runs/r07_hit_latency_signoff.rst).
Its verdict was `SIGNOFF FAIL psc (not signed off): 27 passed; failed: record`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both modes | slack >= 0 at 937 ps | +49.9 ps (sign-off) | R07 | 10c36b7 |
| Hold at SS and FF, both modes | slack >= 0 | +8.7 ps at FF (sign-off) | R07 | 10c36b7 |
| Hit latency, accepted handle to the first write at an image store macro | <= 7 cycles | 7 cycles into an idle block; 17 for the second of two binds on consecutive edges (own check) | R07 | 10c36b7 |
| Sustained hit binds at six lanes | <= 11 cycles, `bench_lanes` = 6 | 11.00 cycles a bind, 6 lanes (sign-off) | R07 | 10c36b7 |
| Die area, fixed at the freeze | <= 38,910 um2 | 38,909.6 um2, 277.668 x 140.130 um (sign-off) | R07 | 10c36b7 |
| Utilization in the fixed outline | 53% at the freeze | 53.63% (own check) | R07 | 10c36b7 |
| Clock skew, flops and 32 SRAM clock pins | <= 80 ps | 69.0 ps at SS (own check); 32.3 ps over registers (sign-off) | R07 | 10c36b7 |
| Insertion delay at the clock pin | <= 350 ps | 284.3 ps at SS with the port's driver (own check); 271.9 ps without it (insertion report) | R07 | 10c36b7 |
| Hold buffers, share of cell area | < 10% | 3.25% (own check) | R07 | 10c36b7 |
| SLVT, share of cells | <= 25% | 2.3% (own check) | R07 | 10c36b7 |
| Idle standard-cell power, share of sustained | <= 15% | 3.19%, 0.959 of 30.020 mW (own check, gate-level activity of the workload run, TT) | R07 | 10c36b7 |
| Static IR drop per rail | <= 3% | 2.12% (sign-off) | R07 | 10c36b7 |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS and routing clean (sign-off) | R07 | 10c36b7 |
| Cells | about 50,000 | 46,466 synthesized, 57,891 placed and routed | R07 | 10c36b7 |

Every figure through the SRAM macros rests on their typical-only views with a 10% derate, and the IR drop on the macros' stated power, so these are estimates.

## What is closed and what is open

The RTL was frozen again at commit 1c8d1b0, whose image store writes the first lane of an empty queue straight into its macro.
The testbench's twelve runs, coverage and the mutant check pass on it, with 29 of 30 and 19 of 20 mutants caught.
Every sign-off check of R07 passed but the record, and `signoff/pending` is empty.

Weaknesses that are listed but not failing stand in the review table and in the run records.
The hold slack at FF is 8.7 ps, the hit latency has no spare stage, two clock-gate enables stuck on survive the mutant check, and the RTL lets an install finish in a lookup's compare cycle, where the specification's rule says it never does (the bind then looks up again).

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` names with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, testbench, coverage, mutants), the hit-latency check, the flow through placement with its checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed DEF; it ends with `N passed, M failed` |
| `make sim` | the testbench's twelve runs in Verilator |
| `make model` | the two protocol models (Murphi, outside CI) |
| `make gds views picture` | every layout stage to the GDS, the hand-off views and the picture |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the own checks |
| `make own-checks` | the project's own checks of what the sign-off command does not measure |
| `make views-check insertion power` | the timing views against the flat layout, the insertion delay by corner, and idle against sustained power |
| `make report-hold report-clock-sinks` | the worst hold endpoints at FF by class, and the clock sinks that set the skew |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for the engine top, with the hand-off views
- `doc/design_review.rst`: the review table, the directed cases of the protocol model and the mutant survivors
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
