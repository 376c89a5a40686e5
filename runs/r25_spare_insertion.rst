R25: spare cells inserted in release 1.3's layout
=================================================

Release 1.4's spares were inserted by ``make spare-eco`` on release 1.3's final database (run R21's layout), signed off with ``signoff run signoff/psc_spare.toml -j 8`` and checked with the own checks of release 1.3 and the spare check.
The stage runs in under two minutes, so each attempt was taken to sign-off or to its first failure.

Attempt A
---------

The first insertion placed 48 clusters of 18 spares and a tie cell (912 cells), each cell at the free site nearest its cluster's place.
Setup and hold in the flow's final report equalled release 1.3's (+24.7 ps at SS, +13.2 ps at FF), but sign-off failed two checks::

    FAIL  structure    6 of 7 items passed
            fail undriven: 96 undriven nets and pins not listed under [[allow]] what = "undriven": spare_c00_flop0.CLK, ...
    FAIL  frozen       4 of 5 items passed
            fail clock_tree: 96 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ...

The insertion tied only the pins of signal type ``SIGNAL``, and the LEF gives a flop's CLK the type ``CLOCK``, so every spare flop's clock floated. The own spare check failed on the same 96 pins (``spares: FAIL tie: spare_c00_flop0/CLK is on no net, not spare_c00_low``).
The frozen check counts every added flop as a change of the clock tree, even one on no clock net.
The sign-off run was stopped after these two failures.

The review of the plan (rows S-1 to S-13) found, on the same layout, that clusters 13 and 24 were each split into two halves about 40 um apart on either side of a bank, with tie nets of up to 48.5 um on M5 and M6.
Their places were medians of the lookup's logic, which fell on a bank macro.

Attempt B
---------

The fixes, all in one run:

- Every input that is not a supply pin is tied, CLK included (row S-1).
- Each seed moves to the unit's placed cell nearest its median, and the plan reads only placed cells, because it had counted a bank macro as lookup logic and put cluster 37 on it (row S-6).
- The insertion moves each cluster to the nearest free span with room for three times its area within 3 um and fails if a cell lies more than 10 um from the cluster's point. A bound of 8 um stopped the insertion once, on cluster 24 (8.2 um) in the narrow west region, so the bound is 10 um.
- Each cluster gains an ``HB3xp67`` for hold (row S-4) and a ``BUFx4f`` for wide selects (row S-12), so it has 20 spares and a tie cell.
- The frozen check lists ``spare_*`` as exceptions, with the reason.

The stage placed 1,008 cells, and no cell lies more than 4.3 um from its cluster's point::

    Spares: 259528 free sites in 451 rows
    Spares: placed 1008 cells
    Timing: final at slow: setup WNS 24.7 ps TNS 0.0 ps, hold WNS 34.9 ps TNS 0.0 ps
    Timing: final at fast: setup WNS 164.9 ps TNS 0.0 ps, hold WNS 13.2 ps TNS 0.0 ps
    Cells: final: 64443 cells, 8367.7 um2, 7542 hold cells of 471.3 um2 (5.63%), SLVT 12662 (19.65%)

Sign-off passed every check but the record, which had no row of psc-spare yet::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL psc-spare (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The ``--record`` run on the same build, with its own output folder, then wrote psc-spare's rows into runs/signoff.csv.

.. list-table:: Sign-off figures, release 1.3 (R22) and release 1.4 (R25)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, func, SS / TT / FF
     - +29.4 / +134.5 / +171.3 ps
     - +29.4 / +134.2 / +171.3 ps
   * - Hold, func, SS / TT / FF
     - +35.0 / +20.9 / +12.5 ps
     - +35.1 / +20.9 / +12.5 ps
   * - Placed cells
     - 63,435
     - 64,443 (1,008 added, none moved, removed or resized)
   * - Nets routed again
     - 
     - 246
   * - Static drop
     - 2.11%
     - 2.11%
   * - Utilization of the core, taps included
     - 77.66%, from R22's cell area
     - 78.07% (sign-off)

Setup at SS fell by 0.02 ps (29.435 to 29.418 ps) and at TT by 0.3 ps, on paths of release 1.3 whose neighbouring wires the router moved.

The own checks of release 1.3 gave the same figures on release 1.4, apart from these:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 (R22)
     - Release 1.4 (R25)
   * - Hold buffers, share of cell area
     - 5.63%
     - 5.63%, with the spares' 96 delay cells counted
   * - SLVT, share of cells
     - 19.8%
     - 19.6%
   * - Idle over sustained power at TT
     - 3.47%, 1.219 of 35.105 mW
     - 3.48%, 1.220 of 35.115 mW
   * - Timing models, largest difference SS / TT / FF
     - 1.53 / 2.09 / 2.37 ps
     - 1.54 / 2.08 / 2.37 ps
   * - Spare check
     - 
     - 48 clusters, 1,008 cells, 2,256 inputs on 48 tie nets, worst reach 26.9 um (``u_miss``, ``nand2f``) of 30 um

The spare check failed on its bad case, the layout without cluster 00, on the count and on the reach of the request, scoreboard and lookup logic (32.9 um at worst)::

    spares: FAIL count: 47 clusters in the layout, 48 planned
    spares: FAIL reach: u_req: 15 kinds beyond 30 um (...), the worst is or2 at 32.89 um from u_req._186_

The SAIF read-back of the views was seen to fail once by hand, on a copy of release 1.4's sustained SAIF with every toggle count set to zero: ``saif power: FAIL the sustained window differs from the dump by -97.504%, over 0.5%``.

The tie nets are 14 um long on average and 19 um at most, on M1 to M4, with one segment on M5. Release 1.3's global route overflow was not measured again, because the stage's incremental global route stores no congestion figures (review row S-8).
