R04: first full pass to GDS
===========================

The whole flow at six lanes, from synthesis through the clock tree, routing, the ECO stage and the GDS merge, on commit 6eb79fa's RTL with ``LANES`` = 6 (``make gds views picture``, 8 threads, 3.7 minutes).
Sign-off ran on it in three groups: timing (slack, electrical, clocks, corners, parasitics), layout (placement, macros, grid, routing, antenna) and decks (DRC, LVS).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Cells
   * - placement, ideal clocks
     - +21.8
     - -16.2
     - 7,210
     - 51,852
   * - tree built
     - +10.5
     - -39.8
     - 7,261
     - 52,157
   * - tree repaired
     - +32.9
     - +9.9
     - 7,506
     - 54,235
   * - global route, after repair
     - +40.7
     - +10.1
     - 7,674
     - 56,416
   * - final, extracted
     - +44.2
     - +9.1
     - 7,674
     - 56,416
   * - after the ECO
     - +44.2
     - +9.6
     - 7,676
     - 56,453
   * - sign-off
     - +50.2
     - +9.0
     - 7,676
     - 56,453

Global routing left no overflow, and detailed routing no violation.
Sign-off's timing and layout groups passed: 36 of 36 slack items in both modes at SS and FF, clock skew 32.9 ps, port skew 14.4 ps against 46.9 ps, mean insertion 246 ps, clock slew 43.8 ps at the typical corner.
LVS passed.

DRC failed on two rules in 84 of the die's 420 windows::

    fail rule/M6.W.2: 164 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 4 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Both come from the power grid's via stacks between the M5 straps and the M8 mesh, which left M6 pads 0.934 um tall.
Limiting the stacks to seven rows of cuts gave 0.534 um pads, and DRC then passed on the same windows in a trial layout.
The flow's own static drop estimate rose from 53.7 to 58.4 mV with that change; sign-off's ir check had not been run.

Decisions taken in this run:

- Hanging the 16 image store clock pins straight on the nearest leaf nets left them at 347 ps of latency and 200 ps of slew, so each pin got its own BUFx6f leaf buffer, and the spread fell to 41 ps.
- A delay cell driving a long wire broke the slew limit at two pins, so slew repair now follows every hold repair.
- The ECO's hold margin was cut from 10 to 3 ps, after 10 ps added 1,647 cells for about 3 ps.

Hold buffers took 3.9% of the cell area and SLVT 2.3% of the cells.
The setup worst path is the image store queue's head through its adder to ``entry_offset``, and the hold worst paths are scan paths between neighbouring queue flops.
