R13: compact outline trials
===========================

Five floorplans of the compact outline (248.940 x 124.470 um) were taken through the clock tree and global route with release 1.0's netlist, to size the plan in the specification's Floorplan section (Compact outline).
Each trial ran as ``make grt FLOW_BUILD=build/trial-X LAYOUT_CONFIG=flow/compact/config.mk LAYOUT_FILES="flow/compact/pins.tcl flow/compact/pins.txt" FLOW_THREADS=4`` with the settings of the table given on the command line, on 3 or 4 threads, so an 8-thread run of the same settings can differ in the last figures.
Synthesis gave a netlist byte for byte equal to release 1.0's (``cmp`` against R09's ``synth/psc.v``), and the floorplan check passed on trial A's placed DEF with its utilization of 67.6%.
Trials B and C were also routed in detail, and both ended with 0 violations after about 40 s.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 8 10 10 10 14 10 10

   * - Trial
     - ``WEST_WIDTH``
     - ``BANK_STORE_GAP``
     - ``STORE_CHANNEL``
     - ``STACK_GAP``
     - Other
     - Overflow before / after repair
     - Setup / hold at SS, after repair
     - Hold at FF
     - Detailed route
   * - Release 1.0 (R09)
     - 24
     - 12
     - 14
     - 0.54
     - 
     - 221 / 200
     - +34.5 / +20.2 ps
     - +10.0 ps
     - 0 violations
   * - A
     - 12
     - 12
     - 22
     - 0.54
     - 
     - 1,087 / 887
     - +20.9 / +24.8 ps
     - +10.0 ps
     - 
   * - B
     - 6
     - 16
     - 26
     - 0.54
     - 
     - 619 / 482
     - +17.1 / +23.0 ps
     - +10.0 ps
     - 0 violations
   * - C
     - 6
     - 12
     - 30
     - 0.54
     - ``PLACE_DENSITY`` 0.70
     - 684 / 615
     - +24.6 / +24.7 ps
     - +10.0 ps
     - 0 violations
   * - D
     - 6
     - 16
     - 26
     - 2.7
     - 
     - 432 / 326
     - +22.6 / +24.6 ps
     - +10.0 ps
     - 
   * - E
     - 6
     - 28
     - 14
     - 2.7
     - 
     - 536 / 423
     - +17.8 / +17.3 ps
     - +10.0 ps
     - 

Every trial had ``BANK_CHANNEL_MAX`` 12, ``FILL_CHANNEL`` 14 and ``BANK_CHANNEL_MIN`` 8, which gave bank channels of 11.93 um (11.99 in A).
Overflow counts tracks over the adjusted capacity of the global route, and in every trial every gcell edge kept free tracks.

Where the overflow lies
-----------------------

``scripts/congestion_grid.py`` sums the router's congestion markers (before repair) into 8 um bins.
In trial A, 567 of the 1,087 tracks lie at x 208 to 216 um, over the west image store column (208.8 to 217.2 um), with more in the band north of the tags::

    congestion_grid: 933 markers, 1087 tracks over capacity, 8 um bins
    congestion_grid: x 208 to 216 um holds 567 tracks
    congestion_grid: x 160 to 168 um holds 130 tracks

The image store macros block M1 to M4 over a stack of 114 um, so every wire between the queues west of the stack and the east column's pins, and every unit bus wire, crosses the west column on M6.
Trials B and C narrowed the west region to 6 um, which moved the banks and the tags west and cleared the band, but a wider channel between the columns (26 and 30 um) left the crossing over the west column as the main hotspot (404 and 594 tracks over x 200 to 216 um).
Trial D opened 2.7 um gaps between the stacked macros, inside their halos, so that M2 and M4 cross each column three times, and the overflow over the column fell to 147 tracks::

    congestion_grid: 389 markers, 432 tracks over capacity, 8 um bins
    congestion_grid: x 152 to 160 um holds 145 tracks
    congestion_grid: x 208 to 216 um holds 86 tracks
    congestion_grid: x 200 to 208 um holds 61 tracks

What remains at x 136 to 160 um lies over the abutting odd banks of ways 1 and 2 (126.7 to 160.2 um in D), where release 1.0 had its overflow too (run R11).
Trial E moved the queues west of the image store with a channel of 14 um, as in release 1.0, and put 226 tracks back over those banks.

Outcome
-------

Trial D's settings became the plan, with the ECO's hold margin raised to 11 ps for the compact layout so that hold at FF keeps release 1.0's 8.7 ps.
Its setup after repair at global route is 12 ps below release 1.0's at the same stage, and its clock tree spreads over 43.5 ps at SS (70.1 ps in release 1.0), with the SRAM pins between 261.4 and 293.3 ps.
The static drop, the IR check and detailed routing of trial D were not run in this record.
