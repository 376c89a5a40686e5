R28: release 1.5, the repaired function laid out anew
=====================================================

R28 built release 1.5 on commit a709b1f with ``FLOW_THREADS=8``: the status patches and the repair's patches on copies, synthesis for 833 ps at high effort, release 1.3's layout flow in release 1.1's outline, the ECO repair, release 1.4's spare stage on that final database, the views, and the whole sign-off of ``psc-fix`` with the own checks (``make fix-signoff-layout SIGNOFF_JOBS=7``).
The hand-off copies that its views gave, the spare list and the layout picture are committed after it.

Repair
------

Two faults of the function stood in every release (review rows V-1 and V-2).
The drain granted each image store macro to the lowest requesting unit, so a unit whose bus must be busy in nearly every cycle lost reads that it never made up.
The repaired arbiter grants each macro first to the engine that read at the last edge. Those engines step through the macros together and never meet, so a unit that is behind keeps its bus busy, and a starting engine waits at most seven cycles.
An invalidate marked only the miss entries live at the edge after its acceptance, so a prefetch accepted one to three cycles before it took an unmarked entry later and its fill was installed.
The repaired request, lookup, miss and scoreboard units drop such a prefetch in the request register, the query register and the compare, and mark an entry as it is taken at the mark's edge, or later for a bind older than a held invalidate of its handle.

The directed cases of ``eco/fix_tb.patch`` were run in the simulator on the patched sources with and without ``eco/fix_rtl.patch``, and ``make turn-stress turn-stress-bad`` ran 180 random streams of full blocks in turn on both:

.. list-table::
   :header-rows: 1

   * - Case
     - Without the repair
     - With the repair
   * - Stream 0 of the workload, cycles a bind
     - 12.23, fails
     - 11.00
   * - Stream 1 of the workload
     - 12.32, fails
     - 11.00
   * - Stream 2 of the workload
     - 11.00
     - 11.00
   * - Prefetch overtaken by one invalidate, spacings 1 to 12
     - spacings 1 to 3 hit, fail
     - every bind misses and reads once
   * - Prefetch overtaken by two invalidates, spacings 1 to 12
     - spacings 1 and 2 hit, fail
     - every bind misses and reads once
   * - 180 random streams of full blocks in turn
     - 73 slower than 11, worst 13.04, fail
     - all at 11.000

A review of the repair then ran about 280 streams of its own, with up to five units at 11 writes a block and credits after zero or one cycle, and an ordering monitor over random traffic on one to five handles. Every stream ran at 11.000, and the monitor saw no bind hit or join a copy requested before an older invalidate, where the unrepaired sources gave eight such cases a seed.
It found two claims of the first text too strong, which the specification and the interface no longer make (review rows V-4 and V-5), and the dip of ``cmd_busy`` that every release has (V-6).
Its bench and monitors are outside the repository, so those figures do not rebuild.

Layout
------

Synthesis gave 46,971 cells, 523 more than release 1.3, mostly in the image store, the miss entries and the lookup.
The new placement left setup at SS after the clock tree at -128.3 ps (TNS -43,183 ps), against -97.9 ps (-30,124 ps) for release 1.3 with the same settings, and the repairs closed it with more SLVT cells::

    Cells: global route repaired: 62474 cells, 8270.5 um2, 4885 hold cells of 310.8 um2 (3.76%), SLVT 16039 (25.67%)
    Cells: before the spares: 64362 cells, 8379.7 um2, 6856 hold cells of 426.0 um2 (5.08%), SLVT 16035 (24.91%)
    Cells: after the spares: 65370 cells, 8495.9 um2, 6952 hold cells of 433.0 um2 (5.10%), SLVT 16131 (24.68%)

The failing setup class at the tree stage, and the closest one after the ECO, is the image store's queues into its macros (130 endpoints under 40 ps at SS, worst +17.0 ps, ``make fixbase-report-setup-classes`` on the final database).
The new paths of the repair close with room: the invalidate handle into the query register has +31.5 ps at SS.
Global routing left 1,411 tracks over capacity on 1,279 gcell edges, one of them short of tracks (release 1.3: 1,292), and detailed routing is clean.
A second build after the utilization setting changed, which no layout stage reads, gave the same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R25)
     - Release 1.5 (R28)
   * - Setup at SS, func and shift (sign-off)
     - +29.4, +244.2 ps
     - +22.2, +247.4 ps
   * - Hold at FF (sign-off)
     - +12.5 ps
     - +12.6 ps
   * - Cells, of them spares
     - 64,443, 1,008
     - 65,370, 1,008
   * - SLVT share of cells
     - 19.6%
     - 24.7%
   * - Skew and insertion delay at SS (own check)
     - 55.9 and 261.6 ps
     - 46.3 and 289.3 ps
   * - Idle power, share of sustained at TT
     - 3.48%
     - 3.58%
   * - Static drop, worst rail
     - 2.11%
     - 2.22%
   * - Spare reach, worst unit
     - 26.92 um (``u_miss``)
     - 25.97 um (``u_scoreboard``)

Sign-off
--------

The first sign-off passed every check but the record, which had no row for the new level::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for psc-fix: run once with --record, and commit it
    SIGNOFF FAIL psc-fix (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

A ``--record`` run on the same build then wrote psc-fix's rows::

    SIGNOFF PASS psc-fix: 30 passed; not applicable: antenna, levels, faults, record

Mutants: 28 of 30 and 19 of 20 caught, one set aside. Coverage: 99.41% of lines and 99.30% of branches.

The own checks passed 23 of 24. The bad case of the spare check, the layout without cluster 00, failed the counts as it must, but not the reach of ``u_req`` that release 1.4's list of expected failures names, because release 1.5's clusters lie elsewhere and ``u_req`` stays within 26.19 um. Release 1.5 now has its own list, and the case fails exactly as it lists. Every other own check and its bad case passed or failed as required, with 11 of 11 status fault cases caught on release 1.5's sources.
