R03: first placement
====================

The first run of the flow through detailed placement, at four lanes, commit 028ac64 (``make place place-report``).
Timing is at SS with ideal clocks, placement parasitics, 5% OCV, the macros' 10% derate and 30 ps of uncertainty.

The core came out at 264.06 x 132.03 um at 52.9% utilization from the synthesized area, with the data banks flipped so that their read pins face the aligner (DR-12).
Scan swapped 5,865 flops and stitched eight chains of 830 flops (chain 7 holds the 55 ring flops).

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - Worst ``clk`` endpoint, an image store queue counter
     - +102.1 ps
   * - Tag macro clock through compare and way select to ``pair_data_q[208]`` (arrives at 752.6 ps, with 239.8 ps of macro access)
     - +125.5 ps
   * - Data bank to aligner register
     - +503 ps
   * - Ring to core crossing, against its 937 ps bound
     - +378 ps
   * - Hold before the tree (not yet repaired)
     - -16.6 ps

The bar of the plan, WNS no worse than -47 ps, was met at the first placement, so no RTL change was needed for timing.
No run with the banks unflipped was made, so the effect of DR-12's fix was not measured against its absence.
