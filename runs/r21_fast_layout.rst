R21: release 1.3, synthesis and layout for 833 ps
=================================================

``make fast-gds`` synthesized release 1.2's patched RTL for 833 ps from ``constraints/psc_fast_func.sdc`` and laid it out in release 1.1's outline, pins, macro places and grid, on 8 threads, in ``build/fast``.
Each attempt took under two minutes from synthesis to the ECO.
The review of the plan (rows F-1 to F-10) came before the first layout, and its main finding, that the image store's classes might need an RTL change, was judged on these attempts.

Attempt A took synthesis's default effort: 47,027 cells, 15.6% of them SLVT, 68.0% of the core.
Attempt B took its high effort: 46,470 cells, 8.6% SLVT, 67.7% of the core. Synthesis's estimate misses the clock by 94 ps on the image store's intake for B and by 41 ps on ``axi_arvalid`` for A, and both estimates proved pessimistic.
The flow repaired both to positive setup at SS after the clock tree and again after global routing, with every class of run R20 closed, the image store's included.

Attempt A needed more SLVT cells than the limit allows.
Its placement repair raised the SLVT share to 28.4%, the repair after the tree brought it down to 25.1%, and global-route repair left 25.2%, against the limit of 25% of the cells.
Attempt B started from fewer SLVT cells and ended at 20.5% after global-route repair, with a shorter clock tree as well, because its smaller netlist placed more tightly around the clock gates.
Attempt B stands, so ``SYNTH_EFFORT = high`` is a setting of release 1.3.

The ECO first ran with release 1.1's setup margin of 45 ps on attempt A, which raised the final setup from 27.1 to 45.7 ps for 24.3% SLVT cells.
The grade's ECO repairs setup to 15 ps instead (review row F-6), and on attempt B it then added only hold cells: hold at FF rose from 6.2 to 13.2 ps and setup stayed at 24.7 ps.

.. list-table:: Flow figures at SS, FF hold, in ps
   :header-rows: 1

   * - Stage
     - Attempt A, default effort
     - Attempt B, high effort
   * - Clock tree: latency at SS, mean
     - 245.5 to 288.7, 263.2
     - 222.9 to 258.4, 238.2
   * - Clock tree, before and after repair: setup
     - -147.3, +18.2
     - -97.9, +10.1
   * - Global route, before and after repair: setup
     - -14.7, +16.9
     - -24.5, +9.7
   * - Global route, repaired: SLVT share, hold cells
     - 25.23%, 3.82%
     - 20.51%, 4.11%
   * - Final before the ECO: setup / FF hold
     - +27.1 / +11.8
     - +24.7 / +6.2
   * - After the ECO: setup / FF hold
     - +45.7 / +11.8 (45 ps margin), +27.1 / +11.8 (15 ps margin)
     - +24.7 / +13.2 (15 ps margin)
   * - Final cells, SLVT share, hold cells
     - 63,882, 24.33%, 5.43%
     - 63,435, 19.81%, 5.63%
   * - Final clock at SS: latency, spread
     - 237.1 to 289.2, 52.1
     - 212.3 to 254.8, 42.4

The final report of attempt A found ``scan_en`` reaching only one load, because hold repair had put a delay cell at the port and the report's walk stopped at it.
The walk now passes through delay cells, and reads 413 buffers and at most 64 loads a net for attempt A and 435 buffers and at most 44 for attempt B.
