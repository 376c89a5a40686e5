R11: where the release layout's global route overflows
======================================================

The release layout (R09, commit 1ef5ef4) leaves its global route 221 tracks over capacity, against 102 in R06 (commit 33c6526), and detailed routing still ends with no violation.
This record places that overflow on the die and finds its cause.
Nothing was laid out again.
``make report-congestion`` ran at commit 0f1cbaa with ``FLOW_BUILD`` set to R09's build and ``OWN_CONGESTION_BEFORE`` set to R06's build, which was still on the machine.
It reads each run's marker file of the global route before repair, the router's log of that stage and the final DEF, and it took 17 s.
Every figure below is R09's unless it names R06.

The picture shows R06 above and R09 below, with the macros in blue.
Each 10 um bin is shaded by the tracks of overflow in it, from white to red at 23 tracks, and each overflowing gcell edge is a dot (black for one track, purple for two).
The numbers are the ranks of the ten worst bins of each run.

.. image:: r11_congestion.png

Counting
--------

The 221 counts tracks.
The router adds up, over every gcell edge of every layer, the tracks by which its usage exceeds the adjusted capacity, and it found them on 205 such edges, all horizontal::

    [INFO GRT-9010] 205 gcell edges exceed the adjusted capacity by 221 tracks; all have free tracks.
    M6              598158        244467           40.87%             2 /  0 / 192
    Total          4416654       1089728           24.67%             4 /  0 / 221

The marker file holds 195 markers, one for each edge of the 0.57 um gcell grid with M2, M4 and M6 taken together, 169 of them one track over and 26 two tracks over.
Their overflow adds up to the same 221 tracks.
Each marker's capacity and usage are those of the three layers together, so in 10 markers the usage exceeds the capacity by less than the overflow, where one layer still has room and another has none.
R06 gave 102 tracks on 94 layer edges and 91 markers.
The marker file gives no layer, so the split by layer below comes from the log alone.

Where
-----

.. list-table:: Overflow by layer, in tracks
   :header-rows: 1

   * - Layer
     - R06
     - R09
   * - M2
     - 6
     - 11
   * - M4
     - 15
     - 18
   * - M6
     - 81
     - 192
   * - M3, M5, M7 (vertical)
     - 0
     - 0
   * - Total
     - 102
     - 221

Almost all of the growth is on M6, whose usage rose from 37.77% to 40.87%.
On the die it lies over the odd data banks of ways 1 and 2 (``u_lookup.g_way[1].g_parity[1].u_bank`` and ``g_way[2]``, O1 and O2 in the specification's floorplan) and just north of them.
These two banks abut back to back and make one block 33.4 um wide, from x = 165.4 to 198.9 um and up to y = 85.4 um, with no channel through it.
A region counts a marker by the gcell at its centre, and "beside" means within 5 um of the macro.

.. list-table:: Overflow by region, in tracks
   :header-rows: 1

   * - Region
     - R06
     - R09
   * - Over the odd banks of ways 1 and 2
     - 31
     - 108
   * - Beside them
     - 1
     - 43
   * - Over and beside the odd bank of way 3
     - 3
     - 11
   * - Over the other data banks
     - 4
     - 1
   * - Over the image store macros
     - 18
     - 14
   * - Over and beside the tag macros
     - 9
     - 11
   * - Open core
     - 36
     - 33
   * - Total
     - 102
     - 221

The five worst bins of R09 are listed below, with the units of the nets in their markers, where a net counts once for each marker that it crosses.

.. list-table:: Worst bins of R09
   :header-rows: 1

   * - Rank
     - x, um
     - y, um
     - Overflow
     - Markers
     - Place
     - Nets by unit
   * - 1
     - 190-200
     - 80-90
     - 23
     - 18
     - 48% over the odd bank of way 2
     - ``u_image_store`` 183 (53 of them in the queues), ``u_lookup`` 50
   * - 2
     - 190-200
     - 70-80
     - 20
     - 18
     - 88% over the odd bank of way 2
     - ``u_lookup`` 72, ``u_image_store`` 27
   * - 3
     - 160-170
     - 70-80
     - 19
     - 17
     - 46% over the odd bank of way 1
     - ``u_lookup`` 90, ``u_image_store`` 40
   * - 4
     - 160-170
     - 80-90
     - 13
     - 12
     - 25% over the odd bank of way 1
     - ``u_lookup`` 64, ``u_image_store`` 62
   * - 5
     - 170-180
     - 90-100
     - 11
     - 9
     - 9.6 um north of the odd bank of way 1
     - ``u_image_store`` 180 (61 of them in the queues)

The ten worst bins hold 132 of the 221 tracks.
The router's tightest area lies in the same place, over the line where the two banks meet::

    [INFO GRT-9011] Tightest area (182.4, 87.8) (184.7, 90.1) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.

In R06 the overflow was spread more thinly, over the odd bank of way 2, over image store column 1, and in the open core north of the channel of ways 2 and 3, among the write queues and the drain.

Cause
-----

The macros block M1 to M4, so over the banks M6 is the only horizontal layer.
Of the 105 markers over the banks, 102 have an adjusted capacity of 6 tracks or fewer, while 69 of the other 90 have 8 or more.
The supply grid takes a further share of M6 at every M5 strap, where the M5 to M6 vias and the via stacks up to M8 stand.
192 of the 221 tracks lie on gcell edges that an M5 strap crosses, where chance would put 25% of them.

Two groups of nets cross the block of the two banks from east to west.
Markers with a net of ``u_image_store`` hold 183 of the 221 tracks (79 of 102 in R06), and markers with a net of ``u_lookup`` hold 132 (42 in R06).
The lookup's nets in these markers are, by their drivers and loads in the DEF, read data of the odd banks of ways 2 and 3 on their way to the way select in the channel of ways 0 and 1, mostly on M6.
The image store's nets join its intake, near the middle of the die, to its eight write queues, whose 18,623 placed cells do not fit in the 14 um channel between the image store's columns and spread west, beside and north of these banks (their median x is 195.5 um in both runs).

Between R06 and R07 the floorplan did not move.
The die is the one that R06's floorplan derived (``Outline: netlist area 20013.4 um2, core 274.860 x 137.430 um (53.0%), die 277.668 x 140.130 um``), and all 22 macros stand at the same places in both DEFs.
The only change to the layout's inputs was the RTL of commit 1c8d1b0, the write bypass of the image store queues.
It gives each queue a select of the lane that lands on its head and a choice of that lane or the head in front of the macro's write pins, on lane data that already reached every queue.
Synthesis counted 23,848 cells in ``u_image_store`` against 22,220 in R06, which is 1,628 of the netlist's 1,665 new cells, while ``u_lookup`` went from 4,035 to 4,033.
Placement then held 18,623 queue cells (17,177 in R06) and 6,173 repair buffers (5,322).
In the ten worst bins of R09, the routed horizontal wire of the two units changed as follows.

.. list-table:: Horizontal routed wire in R09's ten worst bins, in um
   :header-rows: 1

   * - Unit
     - M6, R06
     - All layers, R06
     - M6, R09
     - All layers, R09
   * - ``u_image_store``
     - 2,647
     - 8,056
     - 4,251
     - 12,818
   * - ``u_lookup``
     - 3,781
     - 5,709
     - 3,552
     - 5,159
   * - Every unit
     - 7,114
     - 15,114
     - 8,199
     - 18,659

The queue bypass is therefore what took the overflow from 102 to 221 tracks.
Its extra wiring filled the M6 tracks over the abutting banks, which the lookup's read data already shared with the image store in R06.
The lookup is named in many markers because its read data cross the same tracks, but its wire there and its RTL are unchanged.
It is not a cause of the growth.

Why detailed routing is clean
-----------------------------

The overflow is counted against a capacity that the platform's settings have already cut by a quarter on every layer (``Adjustments of layers: M2 25%, M3 25%, M4 25%, M5 25%, M6 25%, M7 25%``).
The log states that every overflowing edge still has free tracks, and no edge was short of tracks from the fourth extra iteration on.
The global router was allowed 30 extra iterations and reached its final 221 tracks in the sixth (R06 reached 102 in the fifth).
Repair on the global routes then left 200 tracks on 187 edges (86 on 81 in R06), and detailed routing works on that netlist.
The overflow is also thin, at most two tracks on one edge and 23 tracks in one 10 um bin.

Detailed routing started from 7,641 violations and had none after its sixth iteration of 64 (R06 needed five, from 6,564)::

    [INFO DRT-0195] Start 5th optimization iteration.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0195] Start 6th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.

15 of the 43 violations of the fifth iteration lay in the 45 of 420 bins with overflow, and the final report of detailed routing is empty.
R09 took one iteration more than R06, well inside the limit of 64.

Checks and what was left open
-----------------------------

``make report-congestion-bad`` gave the script the release's marker file cut off after six lines.
It stopped as it must::

    Congestion: FAIL build/own/congestion_bad/congestion.rpt:5: marker cut short after 2 of 4 lines

The nets were traced on the final DEF, after repair, where 8 of the nets in R09's markers no longer exist.
The share of the bypass is measured against R06, whose placement differs everywhere and not only in the image store, because no layout without the bypass was made at R09's settings.
The split of each region by layer was not measured, because the marker file gives no layer.
The drivers and loads of the lookup's nets were read from the DEF for the nets of the worst bins only.
