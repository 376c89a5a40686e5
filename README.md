# psc: pipeline state cache and binder

`psc` turns bind requests from a GPU command processor's parser into register writes on eight unit register buses.
It caches 128 serialized state blocks of 256 bytes in four ways of 32 sets, fetches misses over a read-only AXI4 port, expands each block's records into register writes on six lanes and delivers them through a double-buffered image store.
It is one flat block on ASAP7 with a 1.067 GHz core clock, a 250 MHz register ring, 22 SRAM macros and about 58,000 cells after layout.

<img src="doc/psc_layout.png" width="400" alt="Layout of psc, release 1.0"> <img src="doc/psc_compact_layout.png" width="360" alt="Layout of psc, release 1.1">

The pictures are the routed layouts of release 1.0 (run R09, left) and release 1.1, the compact outline (run R14, right), drawn by `make picture` and `make compact-picture` from the final DEF: data banks along the south edge, tags and aligner above them, fill buffer under the AXI pins, image store on the east edge.

**Status: two releases, both signed off.** Release 1.0 is commit 6c396d7 (run R09), in a 277.668 x 140.130 um outline.
Release 1.1 is the same netlist in a 248.940 x 124.470 um outline, 80% of the area, and is commit 2390a73 (run R16).
Run R16 ran `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 2390a73, which built and signed off both layouts and gave `SIGNOFF PASS` for `psc` and for `psc-compact`, with every own check passing on both, and `--record` runs of each configuration on the same build then renewed runs/signoff.csv unchanged (runs/r16_release_signoff.rst).

## Targets and results

Each figure names the run and commit that measured it.
Release 1.0's figures are those of run R09 (commit 1ef5ef4), which runs R12 and R16 repeated exactly, and release 1.1's those of run R16 (commit 2390a73).

| Target | Specification | Release 1.0 | Run, commit | Release 1.1 | Run, commit |
|---|---|---|---|---|---|
| Setup at SS with 5% OCV, both modes | slack >= 0 at 937 ps | +49.9 ps (sign-off) | R09, 1ef5ef4 | +55.1 ps (sign-off) | R16, 2390a73 |
| Setup at TT and FF, func | slack >= 0 | +189.3 and +247.7 ps (sign-off) | R09, 1ef5ef4 | +185.3 and +250.5 ps (sign-off) | R16, 2390a73 |
| Hold at FF, both modes | slack >= 0; release 1.1 at least release 1.0's | +8.7 ps (sign-off) | R09, 1ef5ef4 | +12.3 ps (sign-off) | R16, 2390a73 |
| Hold at SS and TT, func | slack >= 0 | +13.4 and +15.7 ps (sign-off) | R09, 1ef5ef4 | +32.1 and +21.0 ps (sign-off) | R16, 2390a73 |
| Hit latency, accepted handle to the first write at an image store macro | <= 7 cycles | 7 cycles into an idle block; 17 for the second of two binds on consecutive edges (own check) | R09, 1ef5ef4 | the same RTL and check, 7 cycles | R16, 2390a73 |
| Sustained hit binds at six lanes | <= 11 cycles, `bench_lanes` = 6 | 11.00 cycles a bind, 6 lanes (sign-off) | R09, 1ef5ef4 | 11.00 cycles a bind (sign-off) | R16, 2390a73 |
| Die area | <= 38,910 um2; release 1.1 <= 31,100 um2 | 38,909.6 um2, 277.668 x 140.130 um (sign-off) | R09, 1ef5ef4 | 30,985.6 um2, 248.940 x 124.470 um (sign-off) | R16, 2390a73 |
| Utilization of the synthesized netlist | 53% at the freeze; release 1.1 what its outline gives | 53.63% (own check) | R09, 1ef5ef4 | 67.59% against 67.6% (own check) | R16, 2390a73 |
| Ports, edges and pin order | release 1.1 as release 1.0 | | | 829 pins on the same edges in the same order (sign-off frozen check against release 1.0's final DEF) | R16, 2390a73 |
| Clock skew, flops and 32 SRAM clock pins | <= 80 ps | 69.0 ps at SS (own check); 32.3 ps over registers (sign-off) | R09, 1ef5ef4 | 49.2 ps at SS (own check); 32.7 ps over registers (sign-off) | R16, 2390a73 |
| Insertion delay at the clock pin | <= 350 ps | 284.3 ps at SS with the port's driver (own check); 271.9 ps without it (insertion report) | R09, 1ef5ef4 | 276.5 ps (own check); 268.8 ps (insertion report) | R16, 2390a73 |
| Insertion delay at `clk`, min / max / mean over flops and SRAM pins, no driver | given to the top | SS 216.3 / 271.9 / 242.7 ps, TT 159.2 / 203.9 / 181.1 ps, FF 126.7 / 167.5 / 147.7 ps (insertion report) | R09, 1ef5ef4 | SS 233.4 / 268.8 / 250.2 ps, TT 169.5 / 204.7 / 186.5 ps, FF 133.7 / 170.0 / 151.2 ps (insertion report) | R16, 2390a73 |
| Insertion delay at `ring_clk`, min / max / mean over 57 flops | given to the top | SS 97.1 / 101.8 / 101.2 ps, TT 73.6 / 78.2 / 77.6 ps, FF 60.1 / 65.2 / 64.6 ps (insertion report) | R09, 1ef5ef4 | SS 93.8 / 96.2 / 95.7 ps, TT 71.4 / 73.2 / 72.8 ps, FF 58.7 / 60.4 / 60.0 ps (insertion report) | R16, 2390a73 |
| Timing models against the flat layout, 65 ports | <= 3 ps | 0.65 ps at SS, 1.92 ps at TT, 2.12 ps at FF (own check) | R09, 1ef5ef4 | 0.67, 0.50 and 0.58 ps (own check) | R16, 2390a73 |
| Hold buffers, share of cell area | < 10% | 3.25% (own check) | R09, 1ef5ef4 | 5.16% (own check) | R16, 2390a73 |
| SLVT, share of cells | <= 25% | 2.3% (own check) | R09, 1ef5ef4 | 2.1% (own check) | R16, 2390a73 |
| Idle standard-cell power, share of sustained | <= 15% | 3.19%, 0.959 of 30.020 mW (own check, gate-level activity of the workload run, TT) | R09, 1ef5ef4 | 3.25%, 0.987 of 30.343 mW (own check) | R16, 2390a73 |
| Static IR drop per rail | <= 3% | 2.12% (sign-off) | R09, 1ef5ef4 | 1.90% (sign-off) | R16, 2390a73 |
| Testbench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass, 99.6% and 99.5%, 29 of 30 and 19 of 20 (sign-off), with the cases of review rows H-1 and H-2 | R12, 56d0e73 | the same, and the gate-level runs on release 1.1's netlist (sign-off) | R16, 2390a73 |
| Scan shift and reset | every chain shifts, no control output unknown after reset | 8 of 8 chains, none unknown (own checks) | R09, 1ef5ef4 | 8 of 8 chains, none unknown (own checks) | R16, 2390a73 |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS and routing clean (sign-off) | R09, 1ef5ef4 | the same (sign-off) | R16, 2390a73 |
| Cells | about 50,000 | 46,466 synthesized, 57,891 placed and routed | R09, 1ef5ef4 | 46,466 synthesized (the same netlist), 61,429 placed and routed | R16, 2390a73 |

Every figure through the SRAM macros rests on their typical-only views with a 10% derate, and the IR drop on the macros' stated power, so these are estimates.

## Release 1.0

Release 1.0 is commit 6c396d7.
Its sign-off, run R09, was made on a clean checkout of commit 1ef5ef4, and commit 6c396d7 adds to it only the records of that run: this README, runs/, and the run's name in the integration notes.
R09 ran every stage from synthesis to GDS, the hand-off views, the whole sign-off in both modes at every corner, and the own checks, and `signoff run signoff/psc.toml --release` then passed on its build.
Run R10 then ran `make signoff` with the release bars on a clean checkout of commit 6c396d7 itself and gave `SIGNOFF PASS` with the same figures (runs/r10_release_repeat.rst).
Releases are named by their commit here and in the runs table, because a clone need not carry tags.
The RTL was frozen again at commit 1c8d1b0, whose image store writes the first lane of an empty queue straight into its macro, and `signoff/pending` is empty.

## Review of release 1.0

A reading of what release 1.0 hands over gave review rows H-1 to H-4, and none of them called for a change of the RTL, so release 1.0's layout and views stayed as they were.
- H-1: the pipeline protocol model now has the RTL's timing, where an entry that ends retires for one cycle, and passes. The specification states that rule in place of the one that said no install finishes in a lookup's compare cycle.
- H-2: the two arms that coverage never reached, a full image store write queue and a lookup miss with no free miss entry, cannot be reached from the ports. The write queue search (`make model`) and the protocol models show why, and new directed cases drive the nearest load and check its outcome.
- H-3: releases are named by commit.
- H-4: run R11 records where the global route overflow of the release layout lies and why detailed routing is clean there (`make report-congestion`).

Run R12 rebuilt release 1.0's layout from commit 56d0e73 and signed it off with the new testbench, with the same figures as R09 (runs/r12_release_repeat.rst), and run R16 did so again beside release 1.1.

## Release 1.1

Release 1.1 is commit 2390a73, the compact outline: release 1.0's RTL, synthesized netlist, constraints, ports and pin order, laid out again in 248.940 x 124.470 um (30,985.6 um2), which the netlist fills to 67.6%.
Run R16 signed it off on a clean checkout of commit 2390a73, and the commit after it adds only that run's records and documents.
Its settings are in `flow/compact/config.mk`, its sign-off configuration is `signoff/psc_compact.toml` (`psc-compact`, with the locked limits, a frozen check of ports and pin order against release 1.0's final DEF, and goals of at most 31,100 um2 of die and at least 8.7 ps of hold at FF), and `make compact-TARGET` runs any target on it in `build/compact`.
The specification's Floorplan section (Compact outline) derives its sizes beside release 1.0's, and the integration notes list what differs for the engine top.

- The west region and the bank channels narrowed, the room went east of the banks to the image store's write queues, and the macro stacks keep gaps of 2.7 um so that wires can cross them below M6 (runs R13 and R14).
- A review of the new floorplan and clock plan gave rows C-1 to C-4 of the review table. Its main finding, a static drop at risk, was checked by sign-off on the first routed layout (1.90%) before the grid was frozen.
- The ECO repairs hold to 11 ps and setup to 45 ps on extracted wires, so that hold at FF and setup at SS keep release 1.0's margins (run R14).
- The committed views in `handoff/psc` and `handoff/psc-compact` are checked against every new build by sign-off's rebuilt check.
- The pipeline liveness model now checks a window of request orders and finishes in about 200 s, and every model run has a limit of five minutes (models document, Liveness run).

Release 1.1 meets the die area goal with the first floorplan that was laid out to the end, so no other floorplan was taken to sign-off.

## Weaknesses

These weaknesses are listed and do not fail:

- Release 1.0's hold slack at FF is 8.7 ps, all of it on scan paths between neighbouring flops, and a top's flat timing can take 4 to 6 ps of it (integration notes, Timing). Release 1.1 keeps 12.3 ps.
- Release 1.1 keeps release 1.0's setup at SS and FF and its hold everywhere, but its setup at TT is 4.0 ps lower (+185.3 against +189.3 ps) and its clock latency in sign-off 3.5 ps higher (run R15).
- The hit latency of seven cycles has no spare stage.
- Two clock-gate enables stuck on survive the mutant check, because no run can tell them apart at the ports (review table, Mutant survivors).
- Coverage leaves two defensive arms of the RTL unreached, a full write queue and a lookup miss with no free entry, because no input can reach them (review row H-2).
- The directed cases' meeting edges are fixed numbers of the frozen RTL, so a legal change of its timing would make them fail.
- Global routing leaves tracks over capacity on edges that keep free tracks: 221 in release 1.0, 192 of them on M6 over two abutting data banks (run R11), and 432 in release 1.1, most over the same banks and the west image store column (runs R13 and R14). Detailed routing is clean in both.
- Release 1.1's scan chains keep release 1.0's lengths and inverted ends, but their flops follow the compact placement, so test patterns differ between the releases.
- The pipeline liveness run proves the property only for a prefetch that comes with the first bind and an invalidate that comes with the third bind at the latest (models document, Liveness run).
- Sign-off reads the compact core as 235.6 um wide, from its rows, because no row reaches the east image store column at the core edge; the floorplan check takes the 246.132 um core of the settings.
- Every figure through the SRAM macros, and the static drop, rests on their typical-only views and stated power, so these are estimates.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` names with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, testbench, coverage, mutants) in the background, the hit-latency check, and for each release the flow through placement, the floorplan and scan check, equivalence of the placed netlist with the RTL and the early sign-off of the placed DEF; it ends with `N passed, M failed` |
| `make sim` | the testbench's twelve runs in Verilator |
| `make model` | the two protocol models (Murphi) and the search of the image store write queues, outside CI, each within five minutes |
| `make gds views picture` | every layout stage to the GDS, the hand-off views and the picture |
| `make signoff` | for release 1.0 and then release 1.1, every stage from a clean checkout, the views, the whole sign-off and the own checks |
| `make compact-TARGET` | any target on release 1.1's layout, such as `make compact-gds compact-views` |
| `make views insertion power handoff` | renews the committed views in `handoff/psc` (`compact-` for `handoff/psc-compact`) |
| `make own-checks` | the project's own checks of what the sign-off command does not measure |
| `make views-check insertion power` | the timing views against the flat layout, the insertion delay by corner, and idle against sustained power |
| `make report-hold report-clock-sinks` | the worst hold endpoints at FF by class, and the clock sinks that set the skew |
| `make report-congestion` | the global route overflow by layer, region and unit, with a heat map over the die; `OWN_CONGESTION_BEFORE` sets an earlier run's flow folder beside it |

`build/` holds every generated file and is never committed. The hand-off views that are too large to commit (GDS, netlist, parasitics) are rebuilt by `make views` and `make compact-views`.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for the engine top, with the hand-off views of both releases
- `doc/design_review.rst`: the review table, the directed cases of the protocol model and the mutant survivors
- `doc/models.rst`: the protocol models and the write queue search
- `runs/`: the table of runs and a record of each run that decided something
