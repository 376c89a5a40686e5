# psc: pipeline state cache and binder

`psc` turns bind requests from a GPU command processor's parser into register writes on eight unit register buses.
It caches 128 serialized state blocks of 256 bytes in four ways of 32 sets, fetches misses over a read-only AXI4 port, expands each block's records into register writes on six lanes and delivers them through a double-buffered image store.
It is one flat block on ASAP7 with a 1.067 GHz core clock, a 250 MHz register ring, 22 SRAM macros and about 58,000 cells after layout. Release 1.3 is a 1.2 GHz grade of it, release 1.4 is release 1.3 with spare cells for metal-only fixes, release 1.5 repairs two faults of the function of every earlier release in a new layout of that grade with the same spare plan, and release 1.6 repairs a third in release 1.5's metal and via layers alone.

<img src="doc/psc_layout.png" width="400" alt="Layout of psc, release 1.0"> <img src="doc/psc_compact_layout.png" width="360" alt="Layout of psc, release 1.1">

The pictures are the routed layouts of release 1.0 (run R09, left) and release 1.1, the compact outline (run R14, right), drawn by `make picture` and `make compact-picture` from the final DEF: data banks along the south edge, tags and aligner above them, fill buffer under the AXI pins, image store on the east edge.
Release 1.2 is release 1.1's layout with two status registers added by an ECO, whose cells and wires `doc/psc_status_eco.png` marks (run R17).
Release 1.3 is release 1.2's function laid out anew for 1.2 GHz in the same outline, shown in `doc/psc_fast_layout.png` (run R22).
Release 1.4 is release 1.3's layout with 48 clusters of spare cells, which `doc/psc_spare_layout.png` marks by number on the placed cells (run R25, drawn by `make spare-cluster-picture`).
Release 1.5 is laid out anew in the same outline, shown in `doc/psc_fix_layout.png` (run R28, drawn by `make fix-picture`).
Release 1.6 is release 1.5's layout with two spare cells connected by new wires, which `doc/psc_busy_eco.png` shows around the change (run R30, drawn by `make busy-eco-picture`).

**Status: release 1.6 is signed off, release 1.5 is signed off with the fault of `cmd_busy` that release 1.6 repairs, and releases 1.0 to 1.4 are not signed off.** Releases 1.0 to 1.5 carry the faults of the function that the section Faults lists. Releases 1.0 to 1.4 carry two more, and bind full blocks that load one unit heavily at 12.32 cycles a bind against at most 11. Their sign-off with the testbench now in the repository is `SIGNOFF OPEN`, with that goal the only open item (run R27).
Release 1.0 is commit 6c396d7 (run R09), in a 277.668 x 140.130 um outline.
Release 1.1 is the same netlist in a 248.940 x 124.470 um outline, 80% of the area, and is commit 2390a73 (run R16).
Release 1.2 is release 1.1 with the read-only registers STATUS and CREDIT_WAIT, built as an ECO on release 1.1's routed layout, and is commit 73269b4 (run R19).
Release 1.3 is release 1.2's function synthesized and laid out anew for a 1.2 GHz core clock in release 1.1's outline and pins, and is commit 411cc5b (run R23); its figures were first measured by run R22 on commit d7b82c0.
Release 1.4 is release 1.3 with spare cells for metal-only fixes, and is commit 98cb61a (run R26); its figures were first measured by run R25 on the working tree of commit 91123e1 with its hand-off copies, which the next commit adds, and its `--record` run wrote psc-spare's rows (runs/r25_spare_insertion.rst).
Release 1.5 is release 1.4's function with both faults repaired, synthesized and laid out anew for 833 ps in release 1.1's outline and pins with release 1.4's spare plan, and is commit c5c1971 (run R29); its figures were first measured by run R28 on commit a709b1f with its hand-off copies.
Run R26 ran `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 98cb61a and gave `SIGNOFF PASS` for releases 1.0 to 1.4 with the testbench of that commit (runs/r26_release_signoff.rst).
Run R27 signed off releases 1.0 to 1.4 again with the testbench that now also binds full blocks in turn, and renewed their record: each gave `SIGNOFF OPEN` on the bind rate alone (runs/r27_turn_streams.rst).
Run R29 ran `make fix-signoff-layout SIGNOFF_FLAGS=--release` on a clean checkout of commit c5c1971, built release 1.5 with release 1.3 and 1.4 under it, and gave `SIGNOFF PASS` for `psc-fix` with its record check passing and all 24 own checks passing (runs/r29_fix_signoff.rst).
Release 1.6 is release 1.5 with `cmd_busy` held high while a prefetch takes its miss entry, made by a metal-only change on release 1.5's routed layout. Its figures were measured by run R30 on the working tree of commit f3a486c, whose `--record` run wrote psc-busy's rows (runs/r30_busy_eco.rst). Release 1.6 is commit 7220334: run R31 ran `make busy-signoff-layout SIGNOFF_FLAGS=--release` on a clean checkout of it and gave `SIGNOFF PASS` for `psc-busy` with all 26 own checks passing (runs/r31_busy_signoff.rst).

## Targets and results

Each figure names the run and commit that measured it.
Release 1.0's figures are those of run R09 (commit 1ef5ef4), which runs R12, R16, R18, R19, R23 and R26 repeated exactly, release 1.1's those of run R16 (commit 2390a73), which R18, R19, R23 and R26 repeated, release 1.2's those of run R19 (commit 73269b4), which R23 and R26 repeated, release 1.3's those of run R22 (commit d7b82c0), which R23 repeated on commit 411cc5b and R26 on commit 98cb61a, release 1.4's those of run R25, made on the working tree of commit 91123e1 with its hand-off copies, which R26 repeated on commit 98cb61a, release 1.5's those of run R28, made on commit a709b1f with its hand-off copies, which R29 repeated on commit c5c1971, and release 1.6's those of run R30, made on the working tree of commit f3a486c.
The bind rate of releases 1.0 to 1.4 is that of run R27, on the testbench that also binds full blocks in turn.
In the cell rows the spare cells of release 1.4 are counted apart from release 1.3's cells.
Release 1.6's column gives a figure where release 1.6 measured it, and names release 1.5's where the figure is that release's layout or netlist unchanged.

| Target | Specification | Release 1.0 | Run, commit | Release 1.1 | Run, commit | Release 1.2 | Run, commit | Release 1.3 | Run, commit | Release 1.4 | Run, commit | Release 1.5 | Run, commit | Release 1.6 | Run, commit |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Setup at SS with 5% OCV, both modes | slack >= 0 at 937 ps; 833 ps for release 1.3 | +49.9 ps (sign-off) | R09, 1ef5ef4 | +55.1 ps (sign-off) | R16, 2390a73 | +55.1 ps (sign-off); +252.3 ps on the new paths (ECO report) | R19, 73269b4 | +29.4 ps at 833 ps, +244.2 ps in shift mode (sign-off) | R22, d7b82c0 | +29.4 ps at 833 ps, +244.2 ps in shift mode (sign-off), 0.02 ps below release 1.3 | R25, 91123e1 | +22.2 ps at 833 ps, +247.4 ps in shift mode (sign-off) | R28, a709b1f | +22.2 ps at 833 ps, +247.2 ps in shift mode (sign-off); the changed path +87.9 ps (ECO report) | R30, f3a486c |
| Setup at TT and FF, func | slack >= 0 | +189.3 and +247.7 ps (sign-off) | R09, 1ef5ef4 | +185.3 and +250.5 ps (sign-off) | R16, 2390a73 | +184.7 and +250.7 ps (sign-off) | R19, 73269b4 | +134.5 and +171.3 ps at 833 ps (sign-off) | R22, d7b82c0 | +134.2 and +171.3 ps at 833 ps (sign-off) | R25, 91123e1 | +128.5 and +167.0 ps at 833 ps (sign-off) | R28, a709b1f | +128.2 and +167.0 ps at 833 ps (sign-off) | R30, f3a486c |
| Hold at FF, both modes | slack >= 0; releases 1.1 to 1.3 at least release 1.0's 8.7 ps | +8.7 ps (sign-off) | R09, 1ef5ef4 | +12.3 ps (sign-off) | R16, 2390a73 | +12.3 ps (sign-off); +45.5 ps on the new paths (ECO report) | R19, 73269b4 | +12.5 ps (sign-off) | R22, d7b82c0 | +12.5 ps (sign-off) | R25, 91123e1 | +12.6 ps (sign-off) | R28, a709b1f | +12.6 ps (sign-off) | R30, f3a486c |
| Hold at SS and TT, func | slack >= 0 | +13.4 and +15.7 ps (sign-off) | R09, 1ef5ef4 | +32.1 and +21.0 ps (sign-off) | R16, 2390a73 | +32.1 and +21.0 ps (sign-off) | R19, 73269b4 | +35.0 and +20.9 ps (sign-off) | R22, d7b82c0 | +35.1 and +20.9 ps (sign-off) | R25, 91123e1 | +33.6 and +21.2 ps (sign-off) | R28, a709b1f | +33.6 and +21.2 ps (sign-off) | R30, f3a486c |
| Hit latency, accepted handle to the first write at an image store macro | <= 7 cycles | 7 cycles into an idle block; 17 for the second of two binds on consecutive edges (own check) | R09, 1ef5ef4 | the same RTL and check, 7 cycles | R16, 2390a73 | 7 cycles on the patched RTL (own check) | R19, 73269b4 | 7 cycles on the patched RTL (own check) | R22, d7b82c0 | 7 cycles on the patched RTL (own check) | R25, 91123e1 | 7 cycles on the patched RTL (own check) | R28, a709b1f | 7 cycles on the patched RTL (own check) | R30, f3a486c |
| Sustained hit binds at six lanes | <= 11 cycles, `bench_lanes` = 6 | misses: 12.32 cycles a bind for full blocks in turn, 11.00 on random draws (sign-off, open) | R27, 55fba65 | misses: 12.32 (sign-off, open) | R27, 55fba65 | misses: 12.32 (sign-off, open) | R27, 55fba65 | misses: 12.32 at 833 ps (sign-off, open) | R27, 55fba65 | misses: 12.32 at 833 ps (sign-off, open) | R27, 55fba65 | 11.00 cycles a bind at 833 ps, also for full blocks in turn (sign-off) | R28, a709b1f | 11.00 cycles a bind at 833 ps, also for full blocks in turn (sign-off) | R30, f3a486c |
| Die area | <= 38,910 um2; releases 1.1 to 1.3 <= 31,100 um2 | 38,909.6 um2, 277.668 x 140.130 um (sign-off) | R09, 1ef5ef4 | 30,985.6 um2, 248.940 x 124.470 um (sign-off) | R16, 2390a73 | 30,985.6 um2, release 1.1's outline (sign-off) | R19, 73269b4 | 30,985.6 um2, release 1.1's outline (sign-off) | R22, d7b82c0 | 30,985.6 um2, release 1.1's outline (sign-off) | R25, 91123e1 | 30,985.6 um2, release 1.1's outline (sign-off) | R28, a709b1f | 30,985.6 um2, release 1.1's outline (sign-off) | R30, f3a486c |
| Utilization of the synthesized netlist | 53% at the freeze; releases 1.1 to 1.3 what their outline gives | 53.63% (own check) | R09, 1ef5ef4 | 67.59% against 67.6% (own check) | R16, 2390a73 | 67.64% against 67.6% (own check) | R19, 73269b4 | 67.73% against 67.7% (own check) | R22, d7b82c0 | 67.73% against 67.7%, release 1.3's netlist (own check) | R25, 91123e1 | 67.95% against 68.0% (own check) | R28, a709b1f | 67.95% against 68.0%, release 1.5's netlist (own check) | R30, f3a486c |
| Ports, edges and pin order; ECO | release 1.1 as release 1.0; release 1.2 moves no cell of release 1.1; release 1.3 as release 1.2 | | | 829 pins on the same edges in the same order (sign-off frozen check against release 1.0's final DEF) | R16, 2390a73 | release 1.1's ports, pin order, outline, placement and clock tree; 44 cells added, none moved, removed or resized, 103 nets routed again (sign-off frozen check against release 1.1's final DEF) | R19, 73269b4 | release 1.1's ports, pin order and outline (sign-off frozen check against release 1.2's final DEF) | R22, d7b82c0 | release 1.3's ports, pin order, outline, placement and clock tree; 1,008 spare cells added, none of release 1.3 moved, removed or resized, 246 nets routed again (sign-off frozen check against release 1.3's final DEF) | R25, 91123e1 | release 1.4's ports, pin order and outline (sign-off frozen check against release 1.4's final DEF) | R28, a709b1f | release 1.5's ports, pin order, outline, placement, clock tree and base layers; no cell added, moved, removed or resized, 6 nets routed again (sign-off frozen check against release 1.5's final DEF) | R30, f3a486c |
| Clock skew, flops and 32 SRAM clock pins | <= 80 ps | 69.0 ps at SS (own check); 32.3 ps over registers (sign-off) | R09, 1ef5ef4 | 49.2 ps at SS (own check); 32.7 ps over registers (sign-off) | R16, 2390a73 | 49.3 ps at SS (own check) | R19, 73269b4 | 55.9 ps at SS (own check); 36.1 ps over registers (sign-off) | R22, d7b82c0 | 55.9 ps at SS (own check); 36.1 ps over registers (sign-off) | R25, 91123e1 | 46.3 ps at SS (own check) | R28, a709b1f | 46.3 ps at SS (own check) | R30, f3a486c |
| Insertion delay at the clock pin | <= 350 ps | 284.3 ps at SS with the port's driver (own check); 271.9 ps without it (insertion report) | R09, 1ef5ef4 | 276.5 ps (own check); 268.8 ps (insertion report) | R16, 2390a73 | 276.6 ps (own check); 268.8 ps (insertion report) | R19, 73269b4 | 261.6 ps (own check); 234.9 ps (insertion report) | R22, d7b82c0 | 261.6 ps (own check); 234.9 ps (insertion report) | R25, 91123e1 | 289.3 ps (own check); 283.2 ps (insertion report) | R28, a709b1f | 289.3 ps (own check) | R30, f3a486c |
| Insertion delay at `clk`, min / max / mean over flops and SRAM pins, no driver | given to the top | SS 216.3 / 271.9 / 242.7 ps, TT 159.2 / 203.9 / 181.1 ps, FF 126.7 / 167.5 / 147.7 ps (insertion report) | R09, 1ef5ef4 | SS 233.4 / 268.8 / 250.2 ps, TT 169.5 / 204.7 / 186.5 ps, FF 133.7 / 170.0 / 151.2 ps (insertion report) | R16, 2390a73 | SS 233.4 / 268.8 / 250.3 ps, TT 169.5 / 204.7 / 186.6 ps, FF 133.7 / 170.1 / 151.2 ps (insertion report) | R19, 73269b4 | SS 191.3 / 234.9 / 212.8 ps, TT 142.1 / 180.2 / 161.3 ps, FF 115.3 / 152.0 / 133.3 ps (insertion report) | R22, d7b82c0 | release 1.3's, the spares being on no clock net (insertion report) | R25, 91123e1 | SS 248.5 / 283.2 / 263.8 ps, TT 182.4 / 216.1 / 198.1 ps, FF 144.7 / 180.7 / 161.5 ps (insertion report) | R28, a709b1f | release 1.5's to within 0.1 ps (insertion report) | R30, f3a486c |
| Insertion delay at `ring_clk`, min / max / mean over 57 flops | given to the top | SS 97.1 / 101.8 / 101.2 ps, TT 73.6 / 78.2 / 77.6 ps, FF 60.1 / 65.2 / 64.6 ps (insertion report) | R09, 1ef5ef4 | SS 93.8 / 96.2 / 95.7 ps, TT 71.4 / 73.2 / 72.8 ps, FF 58.7 / 60.4 / 60.0 ps (insertion report) | R16, 2390a73 | SS 93.9 / 96.3 / 95.9 ps, TT 71.5 / 73.3 / 72.9 ps, FF 58.8 / 60.5 / 60.1 ps (insertion report) | R19, 73269b4 | SS 77.6 / 81.7 / 81.2 ps, TT 57.9 / 62.9 / 62.2 ps, FF 46.7 / 52.3 / 51.6 ps (insertion report) | R22, d7b82c0 | release 1.3's (insertion report) | R25, 91123e1 | SS 91.2 / 99.0 / 97.8 ps, TT 69.9 / 76.3 / 75.2 ps, FF 57.7 / 63.6 / 62.5 ps (insertion report) | R28, a709b1f | release 1.5's (insertion report) | R30, f3a486c |
| Timing models against the flat layout, 65 ports | <= 3 ps | 0.65 ps at SS, 1.92 ps at TT, 2.12 ps at FF (own check) | R09, 1ef5ef4 | 0.67, 0.50 and 0.58 ps (own check) | R16, 2390a73 | 0.67, 0.49 and 0.58 ps (own check) | R19, 73269b4 | 1.53, 2.09 and 2.37 ps (own check) | R22, d7b82c0 | 1.54, 2.08 and 2.37 ps (own check) | R25, 91123e1 | 2.67, 2.76 and 2.47 ps (own check) | R28, a709b1f | 2.67, 2.77 and 2.47 ps (own check) | R30, f3a486c |
| Hold buffers, share of cell area | < 10% | 3.25% (own check) | R09, 1ef5ef4 | 5.16% (own check) | R16, 2390a73 | 5.16% (own check) | R19, 73269b4 | 5.63% (own check) | R22, d7b82c0 | 5.63%, the spares' delay cells counted (own check) | R25, 91123e1 | 5.10%, the spares' delay cells counted (own check) | R28, a709b1f | 5.10%, the spares' delay cells counted (own check) | R30, f3a486c |
| SLVT, share of cells | <= 25% | 2.3% (own check) | R09, 1ef5ef4 | 2.1% (own check) | R16, 2390a73 | 2.1% (own check) | R19, 73269b4 | 19.8% (own check) | R22, d7b82c0 | 19.6% (own check) | R25, 91123e1 | 24.7% (own check) | R28, a709b1f | 24.7% (own check) | R30, f3a486c |
| Idle standard-cell power, share of sustained | <= 15% | 3.19%, 0.959 of 30.020 mW (own check, gate-level activity of the workload run, TT) | R09, 1ef5ef4 | 3.25%, 0.987 of 30.343 mW (own check) | R16, 2390a73 | 3.25%, 0.987 of 30.353 mW (own check) | R19, 73269b4 | 3.47%, 1.219 of 35.105 mW at 1.2 GHz (own check) | R22, d7b82c0 | 3.48%, 1.220 of 35.115 mW at 1.2 GHz (own check) | R25, 91123e1 | 3.58%, 1.302 of 36.356 mW at 1.2 GHz (own check) | R28, a709b1f | 3.58%, 1.302 of 36.356 mW at 1.2 GHz (own check) | R30, f3a486c |
| Static IR drop per rail | <= 3% | 2.12% (sign-off) | R09, 1ef5ef4 | 1.90% (sign-off) | R16, 2390a73 | 1.90% (sign-off) | R19, 73269b4 | 2.11% (sign-off) | R22, d7b82c0 | 2.11% (sign-off) | R25, 91123e1 | 2.22% (sign-off) | R28, a709b1f | 2.22% (sign-off) | R30, f3a486c |
| Testbench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass, 99.6% and 99.5%, 29 of 30 and 19 of 20 (sign-off), with the cases of review rows H-1 and H-2 | R12, 56d0e73 | the same, and the gate-level runs on release 1.1's netlist (sign-off) | R16, 2390a73 | 12 runs pass, two of them the status test, 99.40% and 99.29%, 29 of 30 and 19 of 20 (sign-off); 11 of 11 status fault cases caught (own check) | R19, 73269b4 | release 1.2's twelve runs at 833 ps pass, 99.60% and 99.53%, 29 of 30 and 19 of 20 (sign-off); 11 of 11 status fault cases caught at 833 ps (own check) | R22, d7b82c0 | release 1.3's runs, coverage and mutants (sign-off); 11 of 11 status fault cases caught at 833 ps (own check) | R25, 91123e1 | the twelve runs with the repair's directed cases pass, 99.41% and 99.30%, 28 of 30 and 19 of 20 (sign-off); 11 of 11 status fault cases caught at 833 ps (own check) | R28, a709b1f | the twelve runs with the directed case and the idle check pass, 99.41% and 99.30%, 28 of 30 and 19 of 20 (sign-off); 11 of 11 status fault cases caught at 833 ps (own check) | R30, f3a486c |
| Scan shift and reset | every chain shifts, no control output unknown after reset | 8 of 8 chains, none unknown (own checks) | R09, 1ef5ef4 | 8 of 8 chains, none unknown (own checks) | R16, 2390a73 | 8 of 8 chains, none unknown (own checks) | R19, 73269b4 | 8 of 8 chains, none unknown (own checks) | R22, d7b82c0 | 8 of 8 chains, none unknown, no spare in a chain (own checks) | R25, 91123e1 | 8 of 8 chains, none unknown, no spare in a chain (own checks) | R28, a709b1f | 8 of 8 chains, none unknown, no spare in a chain (own checks) | R30, f3a486c |
| Spare cells | release 1.4: planned kinds and counts, every unit within 30 um of each kind, inputs tied, outputs open, none in a chain | | | | | | | | | 48 clusters of 21 cells, worst reach 26.9 um (`u_miss`), 2,256 inputs tied, 116.2 um2 or 1.41% of the cell area (own check) | R25, 91123e1 | 48 clusters of 21 cells, worst reach 26.0 um (`u_scoreboard`), 2,256 inputs tied, 116.2 um2 or 1.37% of the cell area (own check) | R28, a709b1f | 48 clusters, worst reach 26.0 um of the plan as placed, 2 spares used by the fix and 2,253 inputs tied; the nearest unused BUFx2 up to 36.3 um away (own check) | R30, f3a486c |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS and routing clean (sign-off) | R09, 1ef5ef4 | the same (sign-off) | R16, 2390a73 | the same (sign-off) | R19, 73269b4 | the same (sign-off) | R22, d7b82c0 | the same (sign-off) | R25, 91123e1 | the same (sign-off) | R28, a709b1f | the same (sign-off) | R30, f3a486c |
| Cells | about 50,000 | 46,466 synthesized, 57,891 placed and routed | R09, 1ef5ef4 | 46,466 synthesized (the same netlist), 61,429 placed and routed | R16, 2390a73 | 46,449 synthesized from the patched RTL, 61,473 placed and routed | R19, 73269b4 | 46,448 synthesized for 833 ps, 63,435 placed and routed | R22, d7b82c0 | release 1.3's 63,435 and 1,008 spare cells in 48 clusters, 64,443 placed and routed | R25, 91123e1 | 46,971 synthesized for 833 ps, 64,362 placed and routed and 1,008 spare cells in 48 clusters, 65,370 | R28, a709b1f | release 1.5's 65,370, with 2 of the 1,008 spare cells connected | R30, f3a486c |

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

## Release 1.2

Release 1.2 is commit 73269b4: release 1.1 with two read-only registers, STATUS (0x04: binds in flight, invalidates held, miss entries busy) and CREDIT_WAIT (0x05: the units whose next write waits for a credit), which tell firmware what the block waits on when it stops taking binds (interface document, Status registers).
It was built as a change after hand-off: release 1.1's RTL, testbench, constraints and scripts stay as they are, `eco/status_rtl.patch` and `eco/status_tb.patch` are applied to copies in `build/status`, and `flow/status_eco.tcl` changes release 1.1's routed database.
Run R19 signed it off on a clean checkout of commit 73269b4 in the same run as releases 1.0 and 1.1.

- The ECO adds 43 cells in front of the read data flops and beside the field sources, in free sites with every cell of release 1.1 fixed, and the repair of the new nets adds one buffer. Only the 103 new or changed nets are routed again (run R17).
- The sign-off configuration `signoff/psc_status.toml` (`psc-status`) reads the patched copies, the resynthesized netlist and the ECO's layout, holds ports, pin order, outline, placement and clock tree to release 1.1's final DEF, and has goals of at most 31,100 um2 of die, no cell moved, and release 1.0's 8.7 ps of hold and 49.9 ps of setup. `make status-TARGET` runs any target on release 1.2.
- The test patch adds test `status`, which checks every read of the two registers against the interface document, and eleven fault cases, each a copy of the patched RTL with one field broken, that the bench must catch (`scripts/check_status_cases.py`, an own check of release 1.2).
- A review of the ECO plan gave rows E-1 to E-5 of the review table. Its main finding, cells and nets of the same name, was mended before sign-off.
- `doc/psc_status_eco.png` shows release 1.1's layout with the ECO's cells marked and its nets drawn, and the integration notes give release 1.2's figures beside release 1.1's.

## Release 1.3

Release 1.3 is commit 411cc5b: release 1.2's function at a core clock of 833 ps (1.2 GHz), the engine's faster grade, in release 1.1's outline, pins and grid, so that it takes release 1.2's place in the engine.
Run R23 signed it off on a clean checkout of that commit in the same run as releases 1.0 to 1.2, and the commit after it adds only that run's records and documents.
It is a new implementation from synthesis and a level of its own: releases 1.0 to 1.2 build and sign off as before.
The status patches are applied to copies in `build/fast`, synthesized for 833 ps from `constraints/psc_fast_func.sdc` and laid out with the settings of `flow/fast/config.mk`, and `make fast-TARGET` runs any target on it.
Its sign-off configuration `signoff/psc_fast.toml` (`psc-fast`) includes the grade's locked limits, freezes ports, pin order and outline against release 1.2's final DEF, and sets the goal of 8.7 ps of hold at FF.

- Release 1.2's layout, timed at 833 ps, missed setup by 59.0 ps on 2,875 endpoints, no class by more than 7% of the period (run R20). The specification's 1.2 GHz grade section derives the budgets beside release 1.0's, and review rows F-1 to F-10 hold the cases that a review worked through them before the layout.
- Synthesis at high effort and the flow's repair at each stage closed every class with no change of the RTL, the image store's included, which the review had marked as the risk. The default effort closed too, but with 24.3% SLVT cells against the limit of 25%, so high effort stands (run R21).
- The ECO repairs setup to 15 ps and hold at FF to 11 ps, and sign-off reads +29.4 ps of setup at SS and +12.5 ps of hold at FF.
- The shift constraints of the grade bound the crossings to 833 ps as its functional ones do (`constraints/psc_fast_shift.sdc`, review row F-7).
- The hand-off views are in `handoff/psc-fast`, and the integration notes give what differs for the engine top.

Releases 1.2 and 1.3 run ten of the twelve runs of the earlier bench and the status test twice in their place, because the sign-off command takes at most twelve runs: they leave out `+test=random +seed=9` and `+test=miss +seed=11`, whose tests still run on seeds 8 and 1 (review row E-6).

## Release 1.4

Release 1.4 is release 1.3 with spare cells, so that a fix after the 1.2 GHz grade goes to masks can change the metal and via layers alone.
It is commit 98cb61a. Run R26 signed it off on a clean checkout of that commit in the same run as releases 1.0 to 1.3, and the commits after it add only that run's records and documents.
It is a level of its own, `psc-spare`, and releases 1.0 to 1.3 build and sign off as before.
The function, constraints, bench and limits are release 1.3's, from the same patches on copies in `build/spare`, and the spares are in no RTL file.
`flow/spare_eco.tcl` inserts them as a stage on release 1.3's final database, and `make spare-TARGET` runs any target on release 1.4.
Its sign-off configuration `signoff/psc_spare.toml` includes release 1.3's locked limits, freezes ports, pin order, outline, placement and clock tree against release 1.3's final DEF, and sets goals of no moved cell, 8.7 ps of hold at FF and setup at SS no more than 2 ps below release 1.3's.

- The specification's Spare cells section gives the plan: 48 clusters of 20 spares (two scan flops, AO32, AO222, NAND2, NOR2, AND2, OR2, XOR2, inverters, two buffers and two hold delay cells in LVT, one NAND2 and one inverter in SLVT) and a tie cell, 1.41% of the cell area, seeded in the logic of every unit and spread to the logic farthest from any cluster (`flow/spare/plan.txt`, `scripts/plan_spares.py`). Run R24 measured release 1.3's slack by class, its free sites and its cells for it.
- Review rows S-1 to S-13 hold the cases that a review worked through the plan and the first insertion. Its main findings, floating clock pins on the spare flops, a fix on the intake's read select that no added gate can fit, and a delay rule that was too low, were mended or written into the specification before sign-off (run R25).
- Every spare input is tied low by its cluster's `TIELOx1`, CLK, SI and SE included, and every output is open, so the spare flops are on no clock net and in no chain. The frozen check counts an added flop as a change of the clock tree, so `psc_spare.toml` lists the spares as exceptions.
- The insertion fixes every cell of release 1.3, finds free sites by query outside macro halos and blockages, routes the tie nets and fills again. No cell or connection of release 1.3 changes, and setup and hold are release 1.3's.
- The own spare check (`scripts/check_spares.py`) checks counts, reach, ties, open outputs, scan and places, and fails on its bad case, the layout without one cluster.
- `handoff/psc-spare/spare_cells.txt` lists every spare cell by cluster, unit and place. It is written by `scripts/list_spares.py` from the final DEF and compared with each new build by sign-off's rebuilt check.

`make views` of every release, and its `compact-`, `status-`, `fast-` and `spare-` forms, also writes the switching activity of the sustained and the idle power window as SAIF (`psc_sustained.saif` and `psc_idle.saif`), cut from the gate-level workload run that the power report measures, and the integration notes tell how a power tool reads them. The files are about 18 MB each, so they are rebuilt and not committed.

## Release 1.5

Release 1.5 is release 1.4's function with the two faults of the section Faults repaired, so that full blocks bound in turn keep one bind every 11 cycles and a prefetch that an invalidate of its handle overtakes never installs its fill.
It is commit c5c1971. Run R29 signed it off on a clean checkout of that commit, and the commits after it add only that run's records and documents.
It is a level of its own, `psc-fix`, and releases 1.0 to 1.4 keep their RTL, patches and scripts, so that `make signoff` still rebuilds and signs them off.
The repair is `eco/fix_rtl.patch` with its directed cases in `eco/fix_tb.patch`, applied after the status patches to copies in `build/fix-base`.
The change reaches the image store's drain and the request, lookup, miss and scoreboard units, too many gates for release 1.4's spares or free sites, so release 1.5 is laid out anew.
`make fixbase-TARGET` synthesizes and lays out the copies for 833 ps with release 1.3's settings, in release 1.1's outline, pins and grid, and `make fix-TARGET` then adds release 1.4's spare plan on that layout's final database in `build/fix`.
Its sign-off configuration `signoff/psc_fix.toml` includes the grade's locked limits, freezes ports, pin order and outline against release 1.4's final DEF, and sets the goal of 8.7 ps of hold at FF.

- The drain grants each image store macro first to the engine that read at the last edge, so a unit that is behind keeps its bus busy (specification, Image store and drain). The three streams of full blocks in turn run at 11.00 cycles a bind, and `make turn-stress` binds 180 random streams of full blocks within the rate's condition, all at 11.000, where the patched sources without the repair run 73 of them slower, up to 13.04 (`make turn-stress-bad`, run R28).
- A prefetch of the handle of a newer invalidate is dropped in the request register, the query register and the compare, and a miss entry taken after the invalidate's mark for a request older than it is marked as it is taken (specification, Cache protocol, Invalidates).
- The test patch holds every stream of full blocks in turn to 11 cycles a bind in test `workload`, and adds to test `invalidate` a prefetch overtaken by one or two invalidates at every spacing from 1 to 12 cycles, each followed by a bind whose HITS, MISSES and reads are checked. Without the repair the stream checks fail at 12.23 and 12.32 cycles, and the cases at spacings 1 to 3 fail (1 and 2 with two invalidates).
- Review rows V-1 to V-7 hold the two faults and the cases that a review of the repair worked through. Its findings on the text of the specification and the interface were mended before sign-off.
- The status fault cases are moved onto release 1.5's sources by `scripts/rebase_cases.py`, because the repair shifts their lines, and 11 of 11 are caught.
- The hand-off views are in `handoff/psc-fix`, with the list of spare cells, and the integration notes give what differs from release 1.4.

## Release 1.6

Release 1.6 is release 1.5 with `cmd_busy` held high from a request's acceptance until it completes, where release 1.5 let it fall for one cycle while a prefetch took its miss entry (interface document, Ports).
It is commit 7220334, signed off by run R31 on a clean checkout, and the commits after it add only that run's records and documents.
It is a level of its own, `psc-busy`, made in the metal and via layers alone on release 1.5's routed layout, and releases 1.0 to 1.5 keep their RTL, patches and scripts.
It reuses every script and patch of release 1.5, and no script or patch of an earlier ECO was left unneeded.
The repair is `eco/busy_rtl.patch`, which adds the lookup's allocation register to its busy term, with its test change in `eco/busy_tb.patch`, both applied after release 1.5's patches to copies in `build/busy`. That RTL is synthesized only for the equivalence checks.
`flow/busy_eco.tcl` connects the spare AND2 nearest `busy_q`'s data gate and, for the 29 um branch to the allocation register, the nearest spare BUFx2, and routes the six changed nets again (specification, Busy term ECO). `make busy-TARGET` runs any target on release 1.6 with release 1.5 built under it.
Its sign-off configuration `signoff/psc_busy.toml` includes the grade's locked limits, freezes ports, pin order, outline, placement, clock tree and base layers against release 1.5's final DEF, and sets goals of no cell added, removed, resized or moved, 8.7 ps of hold at FF and setup at SS no more than 2 ps below release 1.5's.

- The test patch adds to test `invalidate` a prefetch of an uncached handle into an idle block, with short and long reads, where `cmd_busy` is checked after every edge until it falls past the fill's last beat and a bind issued then must hit. It also adds a check in every test that no AXI read or unit write starts once `cmd_busy` shows the block idle, until the next request is accepted.
- On release 1.5's sources the directed case fails at the fourth edge after the prefetch's acceptance, and the idle check fails in tests `invalidate`, `miss`, `deadlock` and both `status` runs. Release 1.6's own checks include that bad input (`own-busy-case-bad`).
- The own spare check takes the list of spares that the stage connected, and the hand-off list `handoff/psc-busy/spare_cells.txt` marks them.
- A review of the repair and the change gave rows B-1 to B-12 of the review table. It listed every register that holds a request, a fill or a write, and found no other cycle in which `cmd_busy` is low while one is held. Its findings on the stage's checks of the reset input and on the text were mended before the release run.
- `cells_added`, `cells_removed`, `cells_resized` and `cells_moved` are 0 and 6 nets are routed again (run R30). Functional setup at SS and FF, hold, power and the static drop equal release 1.5's in sign-off's figures, setup at TT and in shift mode at SS is 0.3 and 0.2 ps lower, and the timing views differ from release 1.5's by at most 0.14 ps.

## Faults

Three faults of the function are repaired in releases 1.5 and 1.6. Releases 1.0 to 1.4 carry all three and release 1.5 carries one.

| Fault | Releases that carry it | What you see |
|---|---|---|
| Bind rate of full blocks in turn | 1.0, 1.1, 1.2, 1.3 and 1.4 | Back-to-back hit binds of full blocks that give one unit up to 11 writes each can take 12.32 cycles a bind against 11 (the workload's streams, run R27), and random streams of such blocks up to 13.04 (run R28). Blocks bound alone back to back, and random draws of blocks, run at 11.00. |
| Prefetch overtaken by an invalidate | 1.0, 1.1, 1.2, 1.3 and 1.4 | The fill of a prefetch accepted one to three cycles before an invalidate of its handle (four amid other traffic) is installed, so a later bind of that handle hits a copy fetched for a request older than the invalidate. The read leaves after the invalidate, so the copy holds memory as changed, but HITS and MISSES differ from the interface's ordering rules. |
| `cmd_busy` low while a prefetch takes its miss entry | 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 | With nothing else in flight, `cmd_busy` falls for the one cycle after the edge that takes a prefetch's miss entry, the fourth edge after its acceptance, and rises again at the next edge, with `axi_arvalid` for the prefetch's read. A top that reads it low then takes the block for idle while a read is about to leave. Release 1.6 repairs it. |

## Weaknesses

These weaknesses are listed and do not fail:

- Release 1.0's hold slack at FF is 8.7 ps, all of it on scan paths between neighbouring flops, and a top's flat timing can take 4 to 6 ps of it (integration notes, Timing). Release 1.1 keeps 12.3 ps.
- Release 1.1 keeps release 1.0's setup at SS and FF and its hold everywhere, but its setup at TT is 4.0 ps lower (+185.3 against +189.3 ps) and its clock latency in sign-off 3.5 ps higher (run R15).
- The hit latency of seven cycles has no spare stage.
- Two clock-gate enables stuck on survive the mutant check, because no run can tell them apart at the ports (review table, Mutant survivors).
- The mutant check of releases 1.5 and 1.6 also keeps survivor 18, bit 3 of the tag address stuck at 1 at way 3's tag macro, which no test tells apart. It is listed and has no test yet (run R30).
- Coverage leaves two defensive arms of the RTL unreached, a full write queue and a lookup miss with no free entry, because no input can reach them (review row H-2).
- The directed cases' meeting edges are fixed numbers of the frozen RTL, so a legal change of its timing would make them fail.
- Global routing leaves tracks over capacity on edges that keep free tracks: 221 in release 1.0, 192 of them on M6 over two abutting data banks (run R11), 432 in release 1.1, most over the same banks and the west image store column (runs R13 and R14), and 1,292 in release 1.3 (run R22). Detailed routing is clean in all three.
- Release 1.1's scan chains keep release 1.0's lengths, but their flops follow the compact placement, so test patterns differ between the releases.
- The pipeline liveness run proves the property only for a prefetch that comes with the first bind and an invalidate that comes with the third bind at the latest (models document, Liveness run).
- Sign-off reads the compact core as 235.6 um wide, from its rows, because no row reaches the east image store column at the core edge; the floorplan check takes the 246.132 um core of the settings.
- Release 1.2's setup at TT is 0.6 ps below release 1.1's, on a path of release 1.1 whose neighbouring wires were extracted again (run R17).
- The status test cannot tell a CREDIT_WAIT bit that changes one edge late, nor a miss entry freed early after its last beat, because the interface document ties neither to an exact edge at the ports.
- The CREDIT_WAIT bits come from the next state of the drain's held flags, which is zero during a core reset. A read then is discarded anyway, so no read can show the difference.
- Release 1.3 keeps +29.4 ps of setup at SS, where releases 1.0 to 1.2 keep about 50 ps, and +12.5 ps of hold at FF (run R22).
- Release 1.3 uses 19.8% SLVT cells against the limit of 25%, and synthesis at its default effort would have needed 24.3% (run R21).
- Synthesis sizes the port logic against the port budgets with ideal clocks, which are 30 to 45 ps longer than those after the clock tree with the derates (review row F-2), so the repair after the tree closes the difference.
- Synthesis drops the two 450 ps bounds into the first stage of the handshake synchronizers, whose pin names it does not find, and only layout and sign-off read them (review row F-10).
- Until run R20, the hold report read the functional constraints in shift mode as well, so the shift-mode hold figures of runs R07 and R09 are the functional mode's.
- Until commit d7b82c0, the views check took an output's flat figure from its path of worst slack, not its latest or earliest arrival, so the model differences of runs R09, R16 and R19 were measured that way. It missed a difference of 7.8 ps on ``axi_rready`` in release 1.3, which was an error of the check and not of the model.
- Release 1.4's spares let a fix add one gate only where the path has slack for it: about 26 ps for the gate and 2.4 to 3.3 ps for each micrometre to the cluster at SS. The image store's write select into its macros and the intake's read select (24.7 ps) take no added gate, and a fix there must replace a level of logic (review rows S-2 and S-3).
- A fix flop made from a spare needs its clock leaf, its scan link and its hold checked in the fix's own run, and the spare kinds hold no clock gate and no SLVT flop (review rows S-4, S-5, S-10 and S-12).
- ASAP7 has no antenna rules, so neither the tie nets nor a later fix wire are checked for antennas (review row S-9).
- The router rerouted 246 of release 1.3's nets beside the spares, so release 1.4's setup at TT is 0.3 ps below release 1.3's, and its global-route overflow was not measured again (run R25, review row S-8).
- The SAIF files are cut from the dump by the project's own converter, because the simulator's SAIF runs to the end of the simulation. They were compared once, on release 1.3, with the simulator's SAIF from the idle window's start to the end of the run (integration notes, Switching activity).
- Release 1.5 uses 24.7% SLVT cells against the limit of 25%, where release 1.3 used 19.8% with the same settings. Its new placement left setup at -128.3 ps after the clock tree against release 1.3's -97.9 ps, mostly into the image store's macros, and the repair closed it with SLVT cells (run R28).
- Release 1.5 keeps +22.2 ps of setup at SS, 7.2 ps less than release 1.4, and its timing views differ from the flat layout by up to 2.76 ps against the bound of 3 ps (run R28).
- Release 1.6's fix took cluster 05's only BUFx2, so the nearest unused BUFx2 now lies up to 36.3 um from cells of `u_lookup` and `u_miss`, 35.6 um from `u_scoreboard` and 34.1 um from `u_req`, beyond the plan's 30 um. Every cluster's BUFx4f is still free there (run R30).
- Test `invalidate` fails with seeds 102, 123 and 308 ("set N does not hold four fresh handles") on releases 1.5 and 1.6 alike, and test `status` with seeds 201 and 203 at release 1.0's 937 ps on release 1.5, so the bench's draw of handles or its status timing does not suit every seed. The bench's own seeds pass (review row B-11).
- Release 1.6's global route was incremental, so no overflow figure was taken after the change. Detailed routing is clean.
- Every figure through the SRAM macros, and the static drop, rests on their typical-only views and stated power, so these are estimates.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout, and the team's synthesis, layout, simulation and equivalence tools, which `tools/` names with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: sign-off of the sources (lock, design, testbench, coverage, mutants) in the background, the hit-latency check, and for releases 1.0, 1.1 and 1.3 the flow through placement, the floorplan and scan check, equivalence of the placed netlist with the RTL and the early sign-off of the placed DEF; for release 1.2 the patches applied to copies, synthesis of the patched RTL and sign-off of its sources and bench; for release 1.4 release 1.3's layout to its final database, the spare insertion and the spare check with its bad case; for release 1.5 the sign-off of its sources and bench, its flow through placement with the same checks as release 1.3's, and its layout to the spares and their check; for release 1.6 the sign-off of its sources and bench, its metal-only stage, the spare check with its bad case and the early sign-off of its final DEF. The other routing, the ECOs, the views, the whole sign-off and the other own checks run only in `make signoff`. It ends with `N passed, M failed` |
| `make sim` | the testbench's twelve runs in Verilator (`make status-sim` for release 1.2's, `make fast-sim` for release 1.3's at 833 ps, `make fix-sim` for release 1.5's, `make busy-sim` for release 1.6's) |
| `make model` | the two protocol models (Murphi) and the search of the image store write queues, outside CI, each within five minutes |
| `make gds views picture` | every layout stage to the GDS, the hand-off views and the picture |
| `make signoff` | for releases 1.0 to 1.6 in turn, every stage from a clean checkout, the ECO, the views, the whole sign-off and the own checks |
| `make compact-TARGET` | any target on release 1.1's layout, such as `make compact-gds compact-views` |
| `make status-TARGET` | any target on release 1.2, such as `make status-gds status-views` (with release 1.1 built under it), `make status-sim` for its bench, `make status-report-eco` for the new paths and `make status-eco-picture` |
| `make fast-TARGET` | any target on release 1.3, such as `make fast-gds fast-views` |
| `make spare-TARGET` | any target on release 1.4, such as `make spare-eco spare-own-spares`, with release 1.3 built under it; `make spare-cluster-picture` marks the clusters on the layout |
| `make fix-TARGET` | any target on release 1.5, such as `make fix-gds fix-views`, with its layout under the spares built by `make fixbase-TARGET`; `make fix-signoff-layout` builds and signs it off alone |
| `make busy-TARGET` | any target on release 1.6, such as `make busy-eco busy-views`, with release 1.5 built under it; `make busy-eco-picture` draws the part of the layout around the change |
| `make turn-stress turn-stress-bad` | 180 random streams of full blocks in turn on release 1.5, and on its sources without the repair, where they must fail; outside CI and sign-off |
| `make views insertion power handoff` | renews the committed views in `handoff/psc` (`compact-` for `handoff/psc-compact`) |
| `make own-checks` | the project's own checks of what the sign-off command does not measure |
| `make views-check insertion power` | the timing views against the flat layout, the insertion delay by corner, and idle against sustained power |
| `make report-hold report-clock-sinks` | the worst hold endpoints at FF by class, and the clock sinks that set the skew |
| `make report-setup-classes` | the failing setup endpoints at SS by class in each mode, with count, worst slack and TNS; `FUNC_SDC` times a layout at another grade's clock |
| `make report-congestion` | the global route overflow by layer, region and unit, with a heat map over the die; `OWN_CONGESTION_BEFORE` sets an earlier run's flow folder beside it |

`build/` holds every generated file and is never committed. The hand-off views that are too large to commit (GDS, netlist, parasitics and the SAIF activity) are rebuilt by `make views`, `make compact-views`, `make status-views`, `make fast-views`, `make spare-views` and `make fix-views`.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, floorplan and clocking, the 1.2 GHz grade's budgets and the spare cells
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for the engine top, with the hand-off views of every release
- `doc/design_review.rst`: the review table, the directed cases of the protocol model and the mutant survivors
- `doc/models.rst`: the protocol models and the write queue search
- `runs/`: the table of runs and a record of each run that decided something
