R14: compact layout
===================

``make compact-gds compact-views compact-picture`` took release 1.0's netlist (synthesis gave the same file byte for byte) through every stage of the compact outline on 8 threads, and ``signoff run signoff/psc_compact.toml --only placement,frozen,slack,electrical,clocks,ir,goals`` judged the first result.
The layout is that of trial D of run R13, with the ECO's hold margin raised to 11 ps.
Detailed routing ended with 0 violations after 24 s, and global routing left 326 tracks over adjusted capacity with free tracks on every edge (200 in release 1.0).

The first attempt passed every check that ran, and the frozen check found every port on its edge and in release 1.0's order::

    PASS  placement    4 of 4 items passed, 56 s
    PASS  frozen       2 of 2 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 570 s
    PASS  slack        36 of 36 items passed, 571 s
    PASS  ir           2 of 2 items passed, 1191 s
    PASS  clocks       16 of 16 items passed, 2252 s
    figures: die_area_um2=30986 core_area_um2=28689 cell_area_um2=8075.8 period_ns=0.937 setup_slack_ns=0.04557 hold_slack_ns=0.012261

Its hold slack at FF rose from release 1.0's 8.7 ps to 12.3 ps, but its setup slack at SS fell from 49.9 to 45.6 ps, so the layout gave away setup margin.
The ECO repairs setup on extracted wires, but with no margin it stops at 0 ps, and the flow read 36.5 ps before it.
The second attempt gives the ECO a setup margin of 45 ps (``ECO_SETUP_MARGIN``, which sign-off reads about 9 ps higher), and the flow's final setup at SS rose from 36.5 to 45.1 ps for three more cells and 18 more SLVT cells.
Every stage before the ECO gave the same figures as the first attempt.

.. list-table:: Flow figures at SS, and FF hold, in ps
   :header-rows: 1

   * - Stage
     - Release 1.0 (R09)
     - Compact, first attempt
     - Compact, second attempt
   * - Clock tree, repaired: setup / hold
     - +8.3 / +17.1
     - +16.9 / +12.2
     - the same
   * - Global route, repaired: setup / hold, FF hold
     - +34.5 / +20.2, +10.0
     - +22.6 / +24.6, +10.0
     - the same
   * - Final before the ECO: setup / FF hold
     - +39.1 / +9.0
     - +36.5 / +9.0
     - the same
   * - After the ECO: setup / FF hold
     - +39.1 / +9.0
     - +36.5 / +12.4
     - +45.1 / +12.4
   * - Cells, cell area, hold cells
     - 57,891, 7,878.6 um2, 3.25%
     - 61,426, 8,075.8 um2, 5.16%
     - 61,429, 8,076.0 um2, 5.16%
   * - Clock at SS: latency, spread
     - 222.3 to 276.4, 54.0
     - 235.5 to 266.9, 31.4
     - the same

The sign-off figures of the first attempt beside release 1.0's:

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (R09)
     - Compact, first attempt
   * - Setup slack, func, SS / TT / FF
     - +49.9 / +189.3 / +247.7 ps
     - +45.6 / +185.3 / +250.5 ps
   * - Hold slack, func, SS / TT / FF
     - +13.4 / +15.7 / +8.7 ps
     - +32.1 / +21.0 / +12.3 ps
   * - Clock skew over registers, clock latency
     - 32.3 ps, 244.3 ps
     - 32.7 ps, 247.8 ps
   * - Static drop, worst rail
     - 2.12% (VSS)
     - 1.90% (VDD)

The own checks on the first attempt passed 19 of 20.
The floorplan check's bad case did not fail its pin check, because its generator moved only a pin whose status is PLACED and the compact layout fixes every pin.
The generator now moves a fixed pin too and fails if it finds none to move, and the bad case then failed exactly the planted checks.
Skew with the SRAM pins was 49.2 ps and insertion 276.5 ps at SS (69.0 and 284.3 ps in release 1.0), hold buffers 5.16% of the cell area, idle power 3.25%, and the timing models kept within 0.67 ps of the flat layout.
A CI run on a clean clone of commit 0ea2fad then failed the compact floorplan check, which had passed on trial A: it took the core from the rows of the DEF, and with gaps of 2.7 um in the stacks no row reaches the east image store column at the core edge, so it read a core of 235.60 um and failed the outline, the utilization and the macros.
The check now takes the core from ``CORE_AREA`` in the settings and fails if a row lies outside it, which it was seen to do on release 1.0's DEF against the compact settings.
That CI run took 17 min 13 s in all, with the source sign-off (1,033 s) beside the placement flows of both outlines.
The sign-off groups bench, coverage, mutants, gate-level simulation, equivalence, DRC and LVS did not run in this record, and the whole sign-off of the second attempt is run R15.
