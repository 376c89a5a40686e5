R06: whole sign-off after the supply mesh change
================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 33c6526, which halved the pitch of the M8 and M9 mesh after R05.
The layout took 4 minutes and the sign-off 47, on 8 threads, with a CI run beside it.
This run wrote runs/signoff.csv.

The verdict was ``SIGNOFF OPEN psc (not signed off): 27 passed; open: goals``::

    PASS  ir           2 of 2 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 2163 s
    PASS  clocks       16 of 16 items passed, 2798 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bind_lane_cycles: 66 (at most 64) [open: ...]

.. list-table:: Before and after the mesh change
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - static drop, worst rail
     - 3.64% (25.5 mV)
     - 2.12% (14.9 mV)
   * - setup slack, SS
     - +69.2 ps
     - +66.2 ps
   * - hold slack, FF
     - +8.7 ps
     - +8.6 ps
   * - clock skew over registers (sign-off)
     - 32.9 ps
     - 37.8 ps
   * - placed cells
     - 55,433
     - 56,029
   * - DRC markers beyond a stock block's
     - 0
     - 0

The own checks on this layout: 8 of 8 chains shift; no control output unknown after reset; utilization 52.98% at the floorplan; skew 72.0 ps and insertion 282.5 ps at SS, 51.7 ps and 171.8 ps at FF, with the 32 SRAM clock pins; hold buffers 3.97% of the cell area; SLVT 2.2% of the cells.

Each failed on its bad input, as it must.
Idle standard-cell power was 0.927 mW against 28.803 mW sustained, 3.22%, with the gate-level activity of the workload run at the typical corner.
