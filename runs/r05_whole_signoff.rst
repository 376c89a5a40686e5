R05: first whole sign-off
=========================

``make signoff`` from a clean checkout of commit bc03eb3, which builds every stage to the GDS and the hand-off views and then runs the whole sign-off in both modes at every corner and the project's own checks (8 threads; the layout took 4 minutes and the sign-off 43).

The command's verdict was ``SIGNOFF FAIL psc (not signed off): 26 passed; failed: ir, record; open: goals``.

.. list-table:: Main figures of the sign-off report
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, ``func``
     - +69.2 ps
   * - hold slack, FF, both modes
     - +8.7 ps
   * - clock skew
     - 32.9 ps
   * - mean clock latency
     - 242 ps
   * - clock slew at the typical corner
     - 42.6 ps
   * - placed cells, cell area
     - 55,433, 7,593 um2
   * - utilization, cells, taps and macros over the core
     - 57.3%
   * - power on the workload, typical corner
     - 104.5 mW, of which 85.3 mW the macros' stated figures
   * - router violations, DRC markers beyond a stock block's
     - 0, 0

The two failures, as the report gave them::

    FAIL  ir           0 of 2 items passed, 1734 s
            fail drop/VDD: 3.4571 % (at most 3), 24.2 mV at u_lookup.g_way[0].u_tag.u_macro (121.678, 106.176)
            fail drop/VSS: 3.6436 % (at most 3), 25.5 mV at u_lookup.g_way[3].u_tag.u_macro (139.768, 118.032)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for psc: run once with --record, and commit it

The drop peaks at the tag macros in the middle of the core.
Their current, and that of the dense compare logic around them, runs along M5 straps of 0.12 um to the nearest via stack up to the M8 mesh, which stood 21.6 um apart.
Halving the pitch of the M8 and M9 mesh to 10.8 um halves that run and doubles the stacks.
A trial layout with that change read 2.12% (14.9 mV) in sign-off's power and ir checks, so the change went into the flow, and R06 repeats the whole run.

The own checks gave 14 passed and 1 failed: the floorplan check's bad case could not be cut because ``make signoff`` did not write the placed DEF, which it now does.

.. list-table:: Own checks on the final layout
   :header-rows: 1

   * - Check
     - Figure
   * - scan shift
     - 8 of 8 chains
   * - four-state reset
     - no control output unknown after reset
   * - utilization at the floorplan
     - 52.98%
   * - clock skew and insertion, slow corner, derates removed
     - 64.8 ps and 279.9 ps
   * - hold buffers
     - 3.29% of the cell area
   * - SLVT
     - 2.3% of the cells
   * - idle standard-cell power
     - 0.947 mW against 28.765 mW sustained, 3.29%, gate-level activity of the workload run, typical corner, extracted parasitics

Every own check also failed on its bad input, as it must.
