# psc: pipeline state cache and binder

`psc` turns bind requests from a GPU command processor's parser into register writes on eight unit register buses.
It caches 128 serialized state blocks of 256 bytes in four ways of 32 sets, fetches misses over a read-only AXI4 port, expands each block's records into register writes on six lanes and delivers them through a double-buffered image store.
It is one flat block on ASAP7 with a 1.067 GHz core clock, a 250 MHz register ring, 22 SRAM macros and about 58,000 cells after layout.

<img src="doc/psc_layout.png" width="480" alt="Layout of psc">

The picture is the routed layout of run R09, the release sign-off (data banks along the south edge, tags and aligner above them, fill buffer under the AXI pins, image store on the east edge), drawn by `make picture` from the final DEF.

**Status: signed off, release 1.0 (commit 6c396d7).** Run R09 gave `SIGNOFF PASS` for `psc` with every own check passing, and `signoff run --release` passed on its build.
Run R12 repeated the whole sign-off with the release bars on commit 56d0e73, which keeps release 1.0's RTL, constraints and layout and adds the testbench cases and documents of review rows H-1 to H-4, and gave `SIGNOFF PASS` with every own check passing and every figure equal to R09's.

## Targets and results

Run R09 is the whole sign-off of commit 1ef5ef4 by `make signoff SIGNOFF_FLAGS=--record` (runs/r09_release.rst).
Its verdict was `SIGNOFF PASS psc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and the own checks passed, 20 of 20.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both modes | slack >= 0 at 937 ps | +49.9 ps (sign-off) | R09 | 1ef5ef4 |
| Hold at SS and FF, both modes | slack >= 0 | +8.7 ps at FF (sign-off) | R09 | 1ef5ef4 |
| Hit latency, accepted handle to the first write at an image store macro | <= 7 cycles | 7 cycles into an idle block; 17 for the second of two binds on consecutive edges (own check) | R09 | 1ef5ef4 |
| Sustained hit binds at six lanes | <= 11 cycles, `bench_lanes` = 6 | 11.00 cycles a bind, 6 lanes (sign-off) | R09 | 1ef5ef4 |
| Die area, fixed at the freeze | <= 38,910 um2 | 38,909.6 um2, 277.668 x 140.130 um (sign-off) | R09 | 1ef5ef4 |
| Utilization in the fixed outline | 53% at the freeze | 53.63% (own check) | R09 | 1ef5ef4 |
| Clock skew, flops and 32 SRAM clock pins | <= 80 ps | 69.0 ps at SS (own check); 32.3 ps over registers (sign-off) | R09 | 1ef5ef4 |
| Insertion delay at the clock pin | <= 350 ps | 284.3 ps at SS with the port's driver (own check); 271.9 ps without it (insertion report) | R09 | 1ef5ef4 |
| Insertion delay at `clk`, min / max / mean over flops and SRAM pins, no driver | given to the top | SS 216.3 / 271.9 / 242.7 ps, TT 159.2 / 203.9 / 181.1 ps, FF 126.7 / 167.5 / 147.7 ps (insertion report) | R09 | 1ef5ef4 |
| Insertion delay at `ring_clk`, min / max / mean over 57 flops | given to the top | SS 97.1 / 101.8 / 101.2 ps, TT 73.6 / 78.2 / 77.6 ps, FF 60.1 / 65.2 / 64.6 ps (insertion report) | R09 | 1ef5ef4 |
| Timing models against the flat layout, 65 ports | <= 3 ps | 0.65 ps at SS, 1.92 ps at TT, 2.12 ps at FF (own check) | R09 | 1ef5ef4 |
| Hold buffers, share of cell area | < 10% | 3.25% (own check) | R09 | 1ef5ef4 |
| SLVT, share of cells | <= 25% | 2.3% (own check) | R09 | 1ef5ef4 |
| Idle standard-cell power, share of sustained | <= 15% | 3.19%, 0.959 of 30.020 mW (own check, gate-level activity of the workload run, TT) | R09 | 1ef5ef4 |
| Static IR drop per rail | <= 3% | 2.12% (sign-off) | R09 | 1ef5ef4 |
| Testbench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass, 99.6% and 99.5%, 29 of 30 and 19 of 20 (sign-off), with the cases of review rows H-1 and H-2 | R12 | 56d0e73 |
| Scan shift and reset | every chain shifts, no control output unknown after reset | 8 of 8 chains, none unknown (own checks) | R09 | 1ef5ef4 |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS and routing clean (sign-off) | R09 | 1ef5ef4 |
| Cells | about 50,000 | 46,466 synthesized, 57,891 placed and routed | R09 | 1ef5ef4 |

Every figure through the SRAM macros rests on their typical-only views with a 10% derate, and the IR drop on the macros' stated power, so these are estimates.

## Release 1.0

Release 1.0 is commit 6c396d7.
Its sign-off, run R09, was made on a clean checkout of commit 1ef5ef4, and commit 6c396d7 adds to it only the records of that run: this README, runs/, and the run's name in the integration notes.
R09 ran every stage from synthesis to GDS, the hand-off views, the whole sign-off in both modes at every corner, and the own checks, and `signoff run signoff/psc.toml --release` then passed on its build.
Run R10 then ran `make signoff` with the release bars on a clean checkout of commit 6c396d7 itself and gave `SIGNOFF PASS` with the same figures (runs/r10_release_repeat.rst).
Releases are named by their commit here and in the runs table, because a clone need not carry tags.
The RTL was frozen again at commit 1c8d1b0, whose image store writes the first lane of an empty queue straight into its macro, and `signoff/pending` is empty.

## Since release 1.0

A reading of what release 1.0 hands over gave review rows H-1 to H-4, and none of them called for a change of the RTL, so the layout and every view stay those of release 1.0 and there is no later release.
- H-1: the pipeline protocol model now has the RTL's timing, where an entry that ends retires for one cycle, and passes. The specification states that rule in place of the one that said no install finishes in a lookup's compare cycle.
- H-2: the two arms that coverage never reached, a full image store write queue and a lookup miss with no free miss entry, cannot be reached from the ports. The write queue search (`make model`) and the protocol models show why, and new directed cases drive the nearest load and check its outcome.
- H-3: releases are named by commit.
- H-4: run R11 records where the global route overflow of the release layout lies and why detailed routing is clean there (`make report-congestion`).

Run R12 rebuilt release 1.0's layout from commit 56d0e73 and signed it off with the new testbench, with the same figures as R09 (runs/r12_release_repeat.rst).

These weaknesses are listed and do not fail:

- The hold slack at FF is 8.7 ps, all of it on scan paths between neighbouring flops, and a top's flat timing can take 4 to 6 ps of it (integration notes, Timing).
- The hit latency of seven cycles has no spare stage.
- Two clock-gate enables stuck on survive the mutant check, because no run can tell them apart at the ports (review table, Mutant survivors).
- Coverage leaves two defensive arms of the RTL unreached, a full write queue and a lookup miss with no free entry, because no input can reach them (review row H-2).
- The directed cases' meeting edges are fixed numbers of the frozen RTL, so a legal change of its timing would make them fail.
- Global routing leaves 221 tracks over capacity, 192 of them on M6 over two abutting data banks, and detailed routing is clean (run R11).
- Every figure through the SRAM macros, and the static drop, rests on their typical-only views and stated power, so these are estimates.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` names with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, testbench, coverage, mutants), the hit-latency check, the flow through placement with its checks, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed DEF; it ends with `N passed, M failed` |
| `make sim` | the testbench's twelve runs in Verilator |
| `make model` | the two protocol models (Murphi) and the search of the image store write queues, outside CI |
| `make gds views picture` | every layout stage to the GDS, the hand-off views and the picture |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the own checks |
| `make own-checks` | the project's own checks of what the sign-off command does not measure |
| `make views-check insertion power` | the timing views against the flat layout, the insertion delay by corner, and idle against sustained power |
| `make report-hold report-clock-sinks` | the worst hold endpoints at FF by class, and the clock sinks that set the skew |
| `make report-congestion` | the global route overflow by layer, region and unit, with a heat map over the die; `OWN_CONGESTION_BEFORE` sets an earlier run's flow folder beside it |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for the engine top, with the hand-off views
- `doc/design_review.rst`: the review table, the directed cases of the protocol model and the mutant survivors
- `doc/models.rst`: the protocol models and the write queue search
- `runs/`: the table of runs and a record of each run that decided something
