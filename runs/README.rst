Runs
====

Each row is one run of the flow or of sign-off that decided something.
Setup is the worst slack at SS, hold the worst at SS and FF, both in ps.
Area is the standard-cell area in um2, without the macros.
A record of each run that decided something stands in the file named in the last column.
Releases are named by their commit: release 1.0 is commit 6c396d7, whose layout is that of R09's commit 1ef5ef4.
Overflow is the global router's final count of tracks over capacity, with no gcell edge short of tracks in any row that gives a figure.
The rows up to R06 gave 0 there for the edges short of tracks; R06's count of tracks over capacity was 102.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 9 7 8 10 8 10 10 14

   * - Run
     - Commit
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
     - Record
   * - R01
     - bcacaf9
     - synthesis, ``LANES`` = 4
     - est. -35
     - 
     - 
     - 
     - 
     - 4,276
     - 32,923
     - ``r01_first_synthesis.rst``
   * - R02
     - bcacaf9
     - synthesis, ``LANES`` = 5 and 6
     - 
     - 
     - 
     - 
     - 
     - 
     - 38,520 and 44,823
     - ``r01_first_synthesis.rst``
   * - R03
     - 028ac64
     - detailed placement, ``LANES`` = 4
     - +102
     - 0
     - -16.6 (ideal clocks)
     - 
     - 
     - 
     - 37,677
     - ``r03_first_placement.rst``
   * - R04
     - 6eb79fa
     - GDS and ECO, ``LANES`` = 6
     - +50.2
     - 0
     - +9.0
     - 0
     - 168 (2 rules)
     - 7,676
     - 56,453
     - ``r04_first_full_pass.rst``
   * - R05
     - bc03eb3
     - whole sign-off
     - +69.2
     - 0
     - +8.7
     - 0
     - 0
     - 7,593
     - 55,433
     - ``r05_whole_signoff.rst``
   * - R06
     - 33c6526
     - whole sign-off
     - +66.2
     - 0
     - +8.6
     - 0
     - 0
     - 7,620
     - 56,029
     - ``r06_whole_signoff.rst``
   * - R07
     - 10c36b7
     - whole sign-off
     - +49.9
     - 0
     - +8.7
     - 221
     - 0
     - 7,879
     - 57,891
     - ``r07_hit_latency_signoff.rst``
   * - R08
     - 4dec056
     - final report, trial
     - +10.9 (flow)
     - 0
     - +9.0 (flow)
     - 
     - 
     - 7,926
     - 58,143
     - ``r08_sram_clock_trial.rst``
   * - R09
     - 1ef5ef4
     - release sign-off
     - +49.9
     - 0
     - +8.7
     - 221
     - 0
     - 7,879
     - 57,891
     - ``r09_release.rst``
   * - R10
     - 6c396d7 (release 1.0)
     - release sign-off, repeated
     - +49.9
     - 0
     - +8.7
     - 221
     - 0
     - 7,879
     - 57,891
     - ``r10_release_repeat.rst``
   * - R11
     - 0f1cbaa, on R09's build
     - record of R09's global route, no new layout
     - 
     - 
     - 
     - 221 (102 in R06)
     - 0
     - 
     - 
     - ``r11_congestion.rst``
   * - R12
     - 56d0e73
     - release 1.0 with the review's testbench
     - +49.9
     - 0
     - +8.7
     - 221
     - 0
     - 7,879
     - 57,891
     - ``r12_release_repeat.rst``
   * - R13
     - b22fea9, settings on the command line
     - compact outline, five trials to global route
     - +17.1 to +24.6 (flow)
     - 0
     - +10.0 (flow)
     - 326 to 887
     - 0 in B and C
     - 7,936 to 7,966 (B to E)
     - 58,946 to 59,541 (B to E)
     - ``r13_compact_trials.rst``
   * - R14
     - 63a6416
     - compact layout, first attempt, sign-off groups
     - +45.6
     - 0
     - +12.3
     - 326
     - 0 (router)
     - 8,076
     - 61,426
     - ``r14_compact_layout.rst``
   * - R15
     - 5460f43 (layout of 60197ca)
     - compact layout, whole sign-off with ``--record``
     - +55.1
     - 0
     - +12.3
     - 432
     - 0
     - 8,076
     - 61,429
     - ``r15_compact_signoff.rst``
   * - R16
     - 2390a73
     - both releases from a clean checkout, ``--release``, then ``--record``
     - +49.9 and +55.1
     - 0
     - +8.7 and +12.3
     - 221 and 432
     - 0
     - 7,879 and 8,076
     - 57,891 and 61,429
     - ``r16_release_signoff.rst``
   * - R17
     - 5c6f041
     - release 1.2, status register ECO on release 1.1's routed layout, three attempts and trial sign-off
     - +55.1
     - 0
     - +12.3
     - incremental
     - 0
     - 8,081
     - 61,473
     - ``r17_status_eco.rst``
   * - R18
     - 948b2a2
     - all three releases from a clean checkout, ``--release``: sign-off passed on each, release 1.2's floorplan check on its bad case failed
     - +49.9, +55.1 and +55.1
     - 0
     - +8.7, +12.3 and +12.3
     - 221, 432 and incremental
     - 0
     - 7,879, 8,076 and 8,081
     - 57,891, 61,429 and 61,473
     - ``r19_release_signoff.rst``
   * - R19
     - 73269b4
     - all three releases from a clean checkout, ``--release``, then ``--record``
     - +49.9, +55.1 and +55.1
     - 0
     - +8.7, +12.3 and +12.3
     - 221, 432 and incremental
     - 0
     - 7,879, 8,076 and 8,081
     - 57,891, 61,429 and 61,473
     - ``r19_release_signoff.rst``
   * - R20
     - a618d3a
     - release 1.2's routed layout timed at 833 ps by endpoint class, no change to the layout
     - -59.0
     - -61,462
     - +12.4
     - 
     - 
     - 8,081
     - 61,473
     - ``r20_grade_timing.rst``
   * - R21
     - d7b82c0
     - release 1.3, synthesis and layout for 833 ps, attempts A (default effort) and B (high effort) to the ECO
     - +27.1 and +24.7 (flow)
     - 0
     - +11.8 and +13.2 (flow)
     - 1,292 (B)
     - 0
     - 8,279 and 8,252
     - 63,882 and 63,435
     - ``r21_fast_layout.rst``
   * - R22
     - d7b82c0
     - release 1.3, whole sign-off and own checks, then ``--record``
     - +29.4
     - 0
     - +12.5
     - 1,292
     - 0
     - 8,252
     - 63,435
     - ``r22_fast_signoff.rst``
   * - R23
     - 411cc5b
     - all four releases from a clean checkout, ``--release``, then ``--record``
     - +49.9, +55.1, +55.1 and +29.4
     - 0
     - +8.7, +12.3, +12.3 and +12.5
     - 221, 432, incremental and 1,292
     - 0
     - 7,879, 8,076, 8,081 and 8,252
     - 57,891, 61,429, 61,473 and 63,435
     - ``r23_release_signoff.rst``
   * - R24
     - e5a9ae7
     - release 1.3's routed layout measured for the spare plan: setup classes under 120 ps, free sites, cells
     - +24.7 (flow)
     - 0
     - 
     - 
     - 
     - 8,252
     - 63,435
     - ``r24_spare_plan.rst``
   * - R25
     - 91123e1
     - release 1.4, spare insertion on release 1.3's final database, attempts A and B, sign-off and own checks of B, then ``--record``
     - +29.4
     - 0
     - +12.5
     - incremental
     - 0
     - 8,368, of it 116 in spares
     - 64,443, of them 1,008 spares
     - ``r25_spare_insertion.rst``
   * - R26
     - 98cb61a
     - all five releases from a clean checkout, ``--release``, then ``--record``; two earlier attempts on 40efdf6 did not finish (disk full, machine shut down)
     - +49.9, +55.1, +55.1, +29.4 and +29.4
     - 0
     - +8.7, +12.3, +12.3, +12.5 and +12.5
     - 221, 432, incremental, 1,292 and incremental
     - 0
     - 7,879, 8,076, 8,081, 8,252 and 8,368
     - 57,891, 61,429, 61,473, 63,435 and 64,443
     - ``r26_release_signoff.rst``
   * - R27
     - 55fba65
     - releases 1.0 to 1.4 signed off with full blocks bound in turn in the workload, ``--record``; ``SIGNOFF OPEN`` on the bind rate
     - +49.9, +55.1, +55.1, +29.4 and +29.4
     - 0
     - +8.7, +12.3, +12.3, +12.5 and +12.5
     - R26's layouts
     - 0
     - 7,879, 8,076, 8,081, 8,252 and 8,368
     - 57,891, 61,429, 61,473, 63,435 and 64,443
     - ``r27_turn_streams.rst``
   * - R28
     - a709b1f
     - release 1.5, the repaired function from synthesis to GDS, spares, sign-off and own checks, then ``--record``
     - +22.2
     - 0
     - +12.6
     - 1,411
     - 0
     - 8,496, of it 116 in spares
     - 65,370, of them 1,008 spares
     - ``r28_fix_layout.rst``
   * - R29
     - c5c1971
     - release 1.5 from a clean checkout, ``make fix-signoff-layout``, ``--release``; an earlier attempt on 0c2d64a stopped with no build folder
     - +22.2
     - 0
     - +12.6
     - 1,411
     - 0
     - 8,496, of it 116 in spares
     - 65,370, of them 1,008 spares
     - ``r29_fix_signoff.rst``
   * - R30
     - f3a486c
     - release 1.6, metal-only change on release 1.5's routed layout, ``make busy-signoff-layout``, ``--record``
     - +22.2
     - 0
     - +12.6
     - not taken (incremental route)
     - 0
     - 8,496, of it 116 in spares
     - 65,370, of them 1,008 spares, 2 connected
     - ``r30_busy_eco.rst``
   * - R31
     - 7220334
     - release 1.6 from a clean checkout, ``make busy-signoff-layout``, ``--release``
     - +22.2
     - 0
     - +12.6
     - not taken (incremental route)
     - 0
     - 8,496, of it 116 in spares
     - 65,370, of them 1,008 spares, 2 connected
     - ``r31_busy_signoff.rst``
