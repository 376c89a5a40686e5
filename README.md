# psc: pipeline state cache and binder

`psc` turns bind requests from a GPU command processor's parser into register writes on eight unit register buses.
It caches 128 serialized state blocks of 256 bytes in four ways of 32 sets, fetches misses over a read-only AXI4 port, expands each block's records into register writes on six lanes and delivers them through a double-buffered image store.
It is one flat block on ASAP7 with a 1.067 GHz core clock, a 250 MHz register ring, 22 SRAM macros and about 56,000 cells after layout.

<img src="doc/psc_layout.png" width="480" alt="Layout of psc">

The picture is the routed layout of run R06 (data banks along the south edge, tags and aligner above them, fill buffer under the AXI pins, image store on the east edge), drawn by `make picture` from the final DEF.

**Status: not signed off.** The design reaches GDS, and the open items stand in `signoff/pending` and in the table below.

## Targets and results

Run R06 is the whole sign-off of commit 33c6526 by `make signoff` (runs/r06_whole_signoff.rst).
Its verdict was `SIGNOFF OPEN psc (not signed off): 27 passed; open: goals`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both modes | slack >= 0 at 937 ps | +66.2 ps (sign-off) | R06 | 33c6526 |
| Hold at SS and FF, both modes | slack >= 0 | +8.6 ps at FF (sign-off) | R06 | 33c6526 |
| Clock skew, flops and 32 SRAM clock pins | <= 80 ps | 72.0 ps at SS, 51.7 ps at FF (own check); 37.8 ps over registers (sign-off) | R06 | 33c6526 |
| Insertion delay at the clock pin | <= 350 ps | 282.5 ps at SS (own check); mean 243 ps (sign-off) | R06 | 33c6526 |
| Hold buffers, share of cell area | < 10% | 3.97% (own check) | R06 | 33c6526 |
| SLVT, share of cells | <= 25% | 2.2% (own check) | R06 | 33c6526 |
| Utilization at the floorplan | 53% | 52.98% (own check) | R06 | 33c6526 |
| Idle standard-cell power, share of sustained | <= 15% | 3.22%, 0.927 of 28.803 mW (own check, gate-level activity of the workload run, typical corner) | R06 | 33c6526 |
| Static IR drop per rail | <= 3% | 2.12% (sign-off) | R06 | 33c6526 |
| Hit latency, accept to image store | <= 7 cycles | 7 cycles to the write queues (specification, Hit pipeline) | testbench | 33c6526 |
| Throughput, `bind_cycles` x `lanes` | <= 64 (locked) | 11 x 6 = 66, open | R06 | 33c6526 |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS and routing clean (sign-off) | R06 | 33c6526 |
| Cells | about 50,000 | 44,801 synthesized, 56,029 placed and routed | R06 | 33c6526 |

Every figure through the SRAM macros rests on their typical-only views with a 10% derate, and the IR drop on the macros' stated power, so these are estimates.

## What is closed and what is open

Closed: the RTL of every unit, frozen at 66c2e97, with its testbench (twelve runs), coverage and mutants passing; the two protocol models; the flow from synthesis to GDS with scan, clock tree, routing, an ECO stage and the hand-off views; every sign-off check but the one below, in both modes at every corner; the own checks of what the command does not measure, each seen to fail on a generated bad input.

Open: the locked goal `bind_lane_cycles` (66 against 64).
The first synthesis set `LANES` to 6, which gives ceil(64 / 6) = 11 cycles per bind, and the locked bound of 64 is exact only at two and four lanes.
It stands in `signoff/pending` until the limit is restated.
Weaknesses that are listed but not failing stand in the review table and in the run records: the hold slack at FF is 8.6 ps, the hit latency has no spare stage, and three hazards of the protocol models (M-3, M-5, M-7) are shown for the RTL only by the random testbench runs.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` names with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, testbench, mutants), the flow through placement with its checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed DEF; it ends with `N passed, M failed` |
| `make sim` | the testbench's twelve runs in Verilator |
| `make model` | the two protocol models (Murphi, outside CI) |
| `make gds views picture` | every layout stage to the GDS, the hand-off views and the picture |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the own checks |
| `make own-checks` | the project's own checks of what the sign-off command does not measure |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for the engine top
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
