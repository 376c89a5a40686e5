Integration notes
=================

These notes are for you when you place ``psc`` in a graphics engine as a hard block.
They cover what the engine top must provide and what it receives.
The ports and their behaviour are specified in the interface document, and every figure below names the run that measured it (see the runs table).
They describe release 1.0 (commit 6c396d7), and the last sections give what differs in release 1.1, the same block in a compact outline, in release 1.2, which adds two status registers, in release 1.3, the 1.2 GHz grade, in release 1.4, release 1.3 with spare cells, and in release 1.5, which repairs two faults of the function in a new layout of the grade.
Later commits changed the testbench, the protocol models, the flow scripts and the documents but no view of release 1.0, and runs R12 and R16 rebuilt its layout with the same figures.

Views
-----

``make views`` builds every view from a clean checkout into ``build/flow/views``.
The timing models, the LEF, the constraints and the insertion and power reports are also committed in ``handoff/psc``, and sign-off's rebuilt check compares them with every new build.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``psc.gds``
     - Layout, with the cells' layouts merged. The SRAM macros are empty cells of their own name, so the top's merge must bring their layouts.
   * - ``psc.lef``
     - Abstract with the outline, the pins and the blockages on M1 to M9
   * - ``psc_slow.lib``, ``psc_typical.lib``, ``psc_fast.lib``
     - Timing models at SS, TT and FF, each written in a session with that corner alone, from the functional constraints without driving cells
   * - ``psc.v``
     - Final netlist, with the scan chains stitched
   * - ``psc.spef``
     - Parasitics of the final layout. The kit has one set of extraction rules, so this one file serves every corner.
   * - ``psc.sdc``, ``psc_shift.sdc``
     - Constraints of the functional and the shift mode as sign-off reads them, with the port budgets tied to a register of the final tree

``make views-check`` compares each timing model with the flat layout at its corner, for a sample of 65 ports over every interface: setup and hold at the inputs, and clock to output at the outputs.
It fails on a difference above 3 ps, which is under a third of the 10 ps hold uncertainty and above the 1 to 2 ps that the model's table lookup can add.
In run R09 the largest difference was 2.12 ps at FF (1.92 ps at TT, 0.65 ps at SS), at the hold of ``unit_credit[4]``, where the model takes the hold of a register other than the worst one.
The models leave out ``ring_rst_n`` and ``rst_n``, whose only bound is a maximum delay into a synchronizer, and they carry arcs of ``scan_en`` against ``ring_clk`` that the block treats as a crossing.

Outline and pins
----------------

The die is 277.668 x 140.130 um and the core 274.860 x 137.430 um, 1.404 um inside the east and west edges and 1.350 um inside the north and south edges.
The outline has been fixed since the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - ``cmd_*`` and ``rst_n`` in the upper half, ``ring_*``, ``ring_clk``, ``scan_*`` in the lower third
   * - North
     - ``clk`` at the middle, ``axi_*`` over the fill buffer
   * - East
     - ``unit_valid``, ``unit_offset``, ``unit_value`` and ``unit_credit``
   * - South
     - None

Signal pins are on M4 and M5, and signals inside the block route on M2 to M7.
Keep your wires on M8 and M9 off the block except for the supply.

Supply
------

The block's VDD and VSS pins are its M9 straps: 1.6 um wide, in pairs 1.0 um apart, at a pitch of 10.8 um, running north to south.
Below them, M8 straps of 1.0 um at the same pitch run east to west, and stacks of vias join M8 to the M5 and M6 straps over the cells and the macros.
Connect the top's grid to the M9 straps, or drop bumps onto them, along their whole length.
The macros draw the power that the sign-off limits state for them (2.0 mW for each data bank, 0.6 mW for each register file, 0.4 mW for each tag macro), on top of the cells' own.

The static drop inside the block is 2.12% of the supply on the worst rail in run R09, with every M9 strap fed as a source.
The drop of the top's grid up to the M9 straps adds to it.

Clocks and resets
-----------------

``clk`` runs at 1.067 GHz and ``ring_clk`` at 250 MHz, with no phase relation.
Both must run while their reset is asserted, and each reset must stay asserted for at least four cycles of its clock.
Resets take effect at the second edge of their clock, so the engine's fabric and units must not rely on ``axi_arvalid`` or ``unit_valid`` falling earlier than that.
Reset the AXI fabric and the units with ``rst_n``, because a core reset drops outstanding reads and undelivered writes.
After release, the readies rise at the third ``clk`` edge, and the ring node takes words again from the third ``ring_clk`` edge, where the ring master must restart with idle words.

Insertion delay
---------------

The tree of ``clk`` starts at its pin on the north edge and reaches 7,154 flops and 32 SRAM clock pins.
The figures are the rising arrival at each sink from the pin, with extracted parasitics, without derates and without a driving cell, from the final routed layout of run R09 (``make insertion``).

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - SS min / max / mean
     - TT min / max / mean
     - FF min / max / mean
   * - ``clk``, flops
     - 222.6 / 261.3 / 242.7 ps
     - 164.4 / 195.8 / 181.2 ps
     - 129.5 / 161.1 / 147.7 ps
   * - ``clk``, SRAM clock pins
     - 216.3 / 271.9 / 238.9 ps
     - 159.2 / 203.9 / 177.5 ps
     - 126.7 / 167.5 / 144.0 ps
   * - ``ring_clk``, 57 flops
     - 97.1 / 101.8 / 101.2 ps
     - 73.6 / 78.2 / 77.6 ps
     - 60.1 / 65.2 / 64.6 ps

Balance the block's ``clk`` pin against your own registers with the mean over the flops at each corner, because the port budgets below count from that mean.
The timing models hold the same latency in their arcs, so a top that is timed with them sees it without further settings.

Timing
------

The block is closed against these budgets outside it, measured from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``cmd_*``
     - 375 ps
     - 375 ps
   * - ``axi_*``
     - 515 ps
     - 515 ps
   * - ``unit_offset``, ``unit_value``, ``unit_valid``
     -
     - 470 ps
   * - ``unit_credit``
     - 420 ps
     -
   * - ``ring_*``
     - 1.8 ns
     - 1.8 ns

Every port is driven from or into a flop behind at most the reset gate and a buffer.

The hold slack inside the block is 8.7 ps at FF in the sign-off of run R09 (9.0 ps in the project's hold report), and every one of the ten worst endpoints is a scan path between neighbouring flops of a chain.
Paths that start or end at a port keep at least 13.5 ps at FF.
Flat timing of a top can read hold 4 to 6 ps worse than the block alone, so count on about 3 ps inside the block and about 7 ps at its ports.
A top that adds its own clock skew to the ports must keep it under that.

Scan
----

The block has eight chains, which enter on ``scan_in`` and leave on ``scan_out``.
Chains 0 to 6 hold 1,021 or 1,022 flops of the ``clk`` domain each, and chain 7 holds the 55 flops of the ring node on ``ring_clk``.
The scan flops have only an inverted output, so every chain of odd length has an inverter before its scan output, and every chain passes its scan input to its output unchanged after as many shifts as it has flops.
No chain ends on the first flop of a synchronizer.

Shift runs at 200 MHz on both clocks with ``scan_en`` high, which also opens every clock gate.
``scan_en`` and the scan inputs are timed against ``clk`` (``scan_in[7]`` against ``ring_clk``) with up to 1 ns after the edge, and the scan outputs have the same budget before the next edge.
Hold ``scan_en`` low in functional mode, where sign-off treats it as a constant.

Ring
----

The block is one node of the register ring.
Every word passes through one register of the node, so the hop costs one ring cycle.
Give the node a hop count, keep six idle words after every data word, and expect a read to return zero when the core is in reset or the node is still busy.

Power
-----

``make power`` builds the gate-level activity of the testbench's workload run on the final netlist and reads the power of the standard cells at TT with extracted parasitics.
The run prints the windows that it measures as ``FIGURE`` lines: sustained hit binds from ``sustained_start_ns`` to ``sustained_end_ns``, and an idle block with its clocks running from ``idle_start_ns`` to ``idle_end_ns``.
In run R09 the idle block drew 0.959 mW against 30.020 mW sustained, 3.19%.
The macros' power is not part of these figures.

Switching activity
~~~~~~~~~~~~~~~~~~

``make views`` (and its ``compact-``, ``status-``, ``fast-`` and ``spare-`` forms) also writes the gate-level activity of the two power windows as SAIF, so that you can compute the block's power at the engine top from the same switching that the power report measures.
Both files come from the workload run of ``make power`` on the final netlist, and one run builds the report and the files together.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - File
     - Window (release 1.3)
     - Content
   * - ``psc_sustained.saif``
     - 3194.6 to 10544.9 ns
     - Sustained hit binds, from ``FIGURE sustained_start_ns`` to ``sustained_end_ns``
   * - ``psc_idle.saif``
     - 10544.9 to 12627.4 ns
     - Idle block with its clocks running, from ``FIGURE idle_start_ns`` to ``idle_end_ns``

The windows are those of the bench's ``FIGURE`` lines and can move with the netlist, so take the times of a build from its power report. Each file's ``DURATION`` gives the length of its window in ps.
The simulator dumps the nets of the block from 3000 ns as VCD, and ``scripts/write_saif.py`` cuts each window from that dump before it is removed.
The simulator's own SAIF output cannot be used, because it always runs to the end of the simulation (13291.3 ns), after the idle window has ended.
Every cell pin and port of the block is given the activity of the net it sits on, as the power check does with ``read_vcd -nets``.
A change at the exact instant that a window ends is counted in the next window, so the two files never share a toggle.

Each file is SAIF 2.0 with a time unit of 1 ps, and names the block's pins under the testbench instance ``psc_power_tb/bench/dut``.
In a session on the block alone, after the netlist, the libraries, the constraints and the parasitics are loaded, you read a window with::

    read_saif -scope psc_power_tb/bench/dut psc_sustained.saif

At the engine top, the pins must be found under the block's own instance.
Rename the third ``INSTANCE`` line of the file, ``(INSTANCE dut``, to that instance (``u_psc``, for example) and read the file with ``-scope psc_power_tb/bench``.

Every build reads both files back in the router at TT with extracted parasitics and compares the standard-cell power with the figure that the power check takes from the dump.
The build fails when the two differ by more than 0.5% or when less than 95% of the pins get an activity.
On release 1.3 the figures were (the first build with the files, on release 1.3's layout of run R21):

.. list-table::
   :header-rows: 1

   * - Window
     - From the dump
     - From the SAIF
     - Pins annotated
   * - Sustained
     - 35.105 mW
     - 35.105 mW
     - 100.0%
   * - Idle
     - 1.219 mW
     - 1.219 mW
     - 100.0%

Over the span from the idle window's start to the end of the run, the converter's counts matched the simulator's own SAIF on every pin and net, except for 331 on the core clock, where the simulator also counts the edge at the run's last instant.
The files are about 19 MB and 17 MB, so they are not committed in ``handoff/`` and are rebuilt by ``make views``, like the GDS, the netlist and the parasitics.

Estimates
---------

The SRAM macros have only a typical timing view, which the constraints derate by 10% at every corner.
Every path into or out of a macro, the insertion delay at the SRAM clock pins and the timing models' arcs that pass through a macro are therefore estimates.
The static drop rests on the macros' stated power rather than on a measured one, and is an estimate too.

Release 1.1: compact outline
----------------------------

Release 1.1 is release 1.0's netlist laid out again in a 2:1 outline of 80% of the area.
It has the same RTL, ports, constraints, clocks, resets, ring protocol and power figures, and the sign-off configuration ``psc-compact`` checks that every port keeps its edge and its place in release 1.0's order.
``make compact-views`` builds its views into ``build/compact/views``, and the small ones are committed in ``handoff/psc-compact``.
The figures below are those of the compact layout of runs R14 (second attempt) and R15.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.0
     - Release 1.1
   * - Die
     - 277.668 x 140.130 um, 38,909.6 um2
     - 248.940 x 124.470 um, 30,985.6 um2
   * - Core
     - 274.860 x 137.430 um
     - 246.132 x 121.770 um, with the same margins
   * - Pins
     - as in Outline and pins
     - the same edges and order; west and east pins at release 1.0's share of the edge height, AXI pins at their scaled offset from the fill buffer's middle, ``clk`` at the middle of the north edge
   * - Supply
     - M9 straps at a pitch of 10.8 um, 25 pairs
     - the same straps and pitch, 23 pairs; static drop 1.90% on VDD and 1.79% on VSS
   * - ``clk`` insertion, SS flops min / max / mean
     - 222.6 / 261.3 / 242.7 ps
     - 235.2 / 268.8 / 250.2 ps
   * - ``clk`` insertion, SS SRAM pins min / max / mean
     - 216.3 / 271.9 / 238.9 ps
     - 233.4 / 264.4 / 249.9 ps
   * - ``clk`` insertion, TT flops min / max / mean
     - 164.4 / 195.8 / 181.2 ps
     - 173.0 / 204.7 / 186.5 ps
   * - ``clk`` insertion, FF flops min / max / mean
     - 129.5 / 161.1 / 147.7 ps
     - 136.4 / 170.0 / 151.2 ps
   * - ``ring_clk`` insertion, SS / TT / FF mean
     - 101.2 / 77.6 / 64.6 ps
     - 95.7 / 72.8 / 60.0 ps
   * - Timing models against the flat layout
     - 0.65, 1.92 and 2.12 ps at SS, TT and FF
     - 0.67, 0.50 and 0.58 ps at SS, TT and FF
   * - Scan chains
     - eight chains, stitched by location
     - the same lengths, but the flops of each chain follow the compact placement, so test patterns must be generated from release 1.1's netlist
   * - Idle power
     - 0.959 of 30.020 mW, 3.19%
     - 0.987 of 30.343 mW, 3.25%
   * - Setup at SS, hold at FF (sign-off)
     - +49.9 ps, +8.7 ps
     - +55.1 ps, +12.3 ps
   * - Hold at FF by class: scan, port, flop to flop, flop to SRAM pin (hold report)
     - 9.0, 13.5, 15.3 and 16.2 ps
     - 12.4, 23.8, 17.7 and 23.5 ps

Balance ``clk`` with release 1.1's own means, which are 3.5 to 7.5 ps later than release 1.0's.
Its timing models carry that latency, so a top timed with them needs no further setting, but a top that swaps one release for the other must take the new means and the new LEF together.
The advice of the Timing section holds for both releases, with release 1.1's larger hold slack: count on about 6 ps inside the block and about 18 ps at its ports after a top's flat timing.

Release 1.2: status registers
-----------------------------

Release 1.2 is release 1.1 with the read-only registers STATUS (0x04) and CREDIT_WAIT (0x05), which show the binds in flight, the invalidates held, the miss entries busy and the units that wait for a credit (interface document, Status registers).
It was built as a functional ECO on release 1.1's routed layout: 43 cells were added in free sites beside the logic that they serve, no cell of release 1.1 moved, and only the new nets and the nets that gained or lost a pin were routed again.
The ports, pins, outline, clock tree, scan chains, supply grid and constraints are release 1.1's, and the sign-off configuration ``psc-status`` checks the ports, pin order, outline, placement and clock tree against release 1.1's final DEF.
``make status-views`` builds its views into ``build/status/views``, and the small ones are committed in ``handoff/psc-status``.
The figures below are those of run R17, which run R19 repeated.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.1
     - Release 1.2
   * - Die, core, pins, supply
     - as above
     - the same
   * - ``clk`` insertion, SS flops min / max / mean
     - 235.2 / 268.8 / 250.2 ps
     - 235.2 / 268.8 / 250.3 ps
   * - ``clk`` insertion, SS SRAM pins min / max / mean
     - 233.4 / 264.4 / 249.9 ps
     - 233.4 / 264.4 / 250.0 ps
   * - ``clk`` insertion, TT flops min / max / mean
     - 173.0 / 204.7 / 186.5 ps
     - 173.0 / 204.7 / 186.6 ps
   * - ``clk`` insertion, FF flops min / max / mean
     - 136.4 / 170.0 / 151.2 ps
     - 136.4 / 170.1 / 151.2 ps
   * - ``ring_clk`` insertion, SS / TT / FF mean
     - 95.7 / 72.8 / 60.0 ps
     - 95.9 / 72.9 / 60.1 ps
   * - Scan chains
     - eight chains, stitched by location
     - the same chains and flops, since the ECO adds no register
   * - Idle power
     - 0.987 of 30.343 mW, 3.25%
     - 0.987 of 30.353 mW, 3.25%
   * - Setup at SS, hold at FF (sign-off)
     - +55.1 ps, +12.3 ps
     - +55.1 ps, +12.3 ps

The clock tree's cells and wires are release 1.1's, and the insertion delays differ by at most 0.2 ps because the wires beside the new ones were extracted again.
The new paths keep a setup slack of 252.3 ps at SS and a hold slack of 45.5 ps at FF (``make status-report-eco``), so the block's worst paths are release 1.1's.
A top that swaps release 1.1 for release 1.2 takes the new timing models and netlist, and needs no other change. Firmware that reads 0x04 or 0x05 on release 1.0 or 1.1 gets zero.

Release 1.3: 1.2 GHz grade
--------------------------

Release 1.3 is release 1.2's function, registers included, for the engine's faster grade, whose front end runs ``clk`` at 833 ps (1.2 GHz).
It was synthesized and laid out anew in release 1.1's outline, so the die, the core, every pin's place on its edge and the supply straps are those of releases 1.1 and 1.2, and sign-off checks the ports, pin order and outline against release 1.2's final DEF.
Inside, every cell, the scan chains and the clock tree are new.
``make fast-views`` builds its views into ``build/fast/views``, and the small ones are committed in ``handoff/psc-fast``.
The figures below are those of run R22, which runs R23 and R26 repeated on commits 411cc5b and 98cb61a.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk`` period
     - 937 ps
     - 833 ps
   * - Die, core, pins, supply
     - as in release 1.1
     - the same
   * - Outside port delays in the budgets
     - as in the Timing section
     - the same values in ps, so the block's share of each core-clock port path is 104 ps shorter
   * - ``clk`` insertion, SS flops and SRAM pins min / max / mean
     - 233.4 / 268.8 / 250.3 ps
     - 191.3 / 234.9 / 212.8 ps
   * - ``clk`` insertion, TT min / max / mean
     - 169.5 / 204.7 / 186.6 ps
     - 142.1 / 180.2 / 161.3 ps
   * - ``clk`` insertion, FF min / max / mean
     - 133.7 / 170.1 / 151.2 ps
     - 115.3 / 152.0 / 133.3 ps
   * - ``ring_clk`` insertion, SS / TT / FF mean
     - 95.9 / 72.9 / 60.1 ps
     - 81.2 / 62.2 / 51.6 ps
   * - Setup at SS, hold at FF (sign-off)
     - +55.1 ps, +12.3 ps
     - +29.4 ps, +12.5 ps
   * - Standard-cell power at TT, sustained and idle
     - 30.353 and 0.987 mW at 1.067 GHz
     - 35.105 and 1.219 mW at 1.2 GHz
   * - Static drop, worst rail
     - 1.90%
     - 2.11%
   * - Scan chains
     - eight chains, stitched by location
     - eight chains of the same lengths over the new placement, so test patterns differ

Balance the block's ``clk`` pin with the new mean insertion delays, which are about 38 ps shorter at SS than release 1.2's, because the port budgets count from them.
The timing models are new, with the same pins and the same arcs: take ``handoff/psc-fast`` in place of ``handoff/psc-status`` and the netlist, parasitics and GDS from ``make fast-views``.
The interface is release 1.2's: seven cycles of hit latency into an idle block, 11 cycles a bind at six lanes, and the same registers at the same addresses.
Releases 1.0 to 1.4 miss that rate for full blocks that load one unit heavily, bound in turn, at up to 12.32 cycles a bind (run R27), and can install the fill of a prefetch that an invalidate of its handle overtakes. Release 1.5 repairs both.
The hold margin inside the block is 12.5 ps at FF, so the advice of the Timing section on a top's flat timing holds as for release 1.0.

Release 1.4: spare cells
------------------------

Release 1.4 is release 1.3 with 48 clusters of spare gates and flops in its free sites, for later fixes in the metal and via layers alone.
Every cell, connection, pin and clock of release 1.3 stays, and sign-off checks the ports, pin order, outline, placement and clock tree against release 1.3's final DEF.
The router rerouted 246 of release 1.3's nets beside the new cells to keep its spacing, without changing a connection.
``make spare-views`` builds its views into ``build/spare/views``, and the small ones, with the list of spare cells, are committed in ``handoff/psc-spare``.
The figures below are those of run R25, which run R26 repeated on commit 98cb61a.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.3
     - Release 1.4
   * - Cells, placed and routed
     - 63,435
     - 64,443, of them 1,008 spare cells in 48 clusters
   * - Standard-cell area
     - 8,251.5 um2
     - 8,367.7 um2
   * - ``clk`` and ``ring_clk`` insertion
     - as in the Release 1.3 section
     - the same, since no spare is on a clock net
   * - Setup at SS, hold at FF (sign-off)
     - +29.4 ps, +12.5 ps
     - +29.4 ps, +12.5 ps
   * - Standard-cell power at TT, sustained and idle
     - 35.105 and 1.219 mW
     - 35.115 and 1.220 mW
   * - Static drop, worst rail
     - 2.11%
     - 2.11%

Take ``handoff/psc-spare`` in place of ``handoff/psc-fast``. The timing views give the same arcs within the views check's bound, and the LEF is release 1.3's.
``handoff/psc-spare/spare_cells.txt`` lists every spare cell with its cluster, the unit that the cluster serves, its master, the lower left corner of its place in um and its orientation, and is written by ``scripts/list_spares.py`` from the final DEF.
Every spare input is tied low by its cluster's ``TIELOx1``, every spare output is open, and the spare flops are on no clock net and in no scan chain.
A metal-only fix connects spare cells as the specification's Spare cells section says, with the delay figures there, and keeps them within 30 um of the logic that it changes.

Release 1.5: the repaired function
----------------------------------

Release 1.5 is release 1.4's function with two faults repaired: the drain keeps full blocks bound in turn at 11 cycles a bind, and a prefetch that an invalidate of its handle overtakes never installs its fill.
It is synthesized and laid out anew for 833 ps in release 1.1's outline, pins and grid, with release 1.4's spare plan placed on the new layout, and sign-off checks its ports, pin order and outline against release 1.4's final DEF.
``make fix-views`` builds its views into ``build/fix/views``, and the small ones, with the list of spare cells, are committed in ``handoff/psc-fix``.
The figures below are those of run R28, which run R29 repeated on commit c5c1971.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.4
     - Release 1.5
   * - Sustained hit binds, slowest stream
     - 12.32 cycles a bind for full blocks in turn (run R27)
     - 11.00 cycles a bind
   * - Cells, placed and routed
     - 64,443, of them 1,008 spare cells in 48 clusters
     - 65,370, of them 1,008 spare cells in 48 clusters
   * - Standard-cell area
     - 8,367.7 um2
     - 8,495.9 um2
   * - ``clk`` insertion at SS, min / max / mean
     - 191.3 / 234.9 / 212.8 ps
     - 248.5 / 283.2 / 263.8 ps
   * - ``clk`` insertion at TT, min / max / mean
     - 142.1 / 180.2 / 161.3 ps
     - 182.4 / 216.1 / 198.1 ps
   * - ``clk`` insertion at FF, min / max / mean
     - 115.3 / 152.0 / 133.3 ps
     - 144.7 / 180.7 / 161.5 ps
   * - ``ring_clk`` insertion at SS, min / max / mean
     - 77.6 / 81.7 / 81.2 ps
     - 91.2 / 99.0 / 97.8 ps
   * - Setup at SS, hold at FF (sign-off)
     - +29.4 ps, +12.5 ps
     - +22.2 ps, +12.6 ps
   * - Standard-cell power at TT, sustained and idle
     - 35.115 and 1.220 mW
     - 36.356 and 1.302 mW
   * - Static drop, worst rail
     - 2.11%
     - 2.22%

Balance the block's ``clk`` pin with the new mean insertion delays, which are about 51 ps longer at SS than release 1.4's, because the port budgets count from them.
The timing models are new, with the same pins and the same arcs: take ``handoff/psc-fix`` in place of ``handoff/psc-spare`` and the netlist, parasitics and GDS from ``make fix-views``.
The spare cells are listed in ``handoff/psc-fix/spare_cells.txt`` as for release 1.4, at new places, and the specification's Spare cells section applies to them.
The interface is release 1.4's, with the prefetch drop case of its section Bind, prefetch and invalidate, and the hold margin inside the block is 12.6 ps at FF.

Release 1.6: cmd_busy over a prefetch's allocation
--------------------------------------------------

Release 1.6 is release 1.5 with ``cmd_busy`` high from a request's acceptance until it completes, with no low cycle while a prefetch takes its miss entry (interface document, Ports).
It is release 1.5's routed layout with two spare cells connected by new wires, so its cells, places, pins, clock tree and base layers are release 1.5's, and only metal and via layers change.
``make busy-views`` builds its views into ``build/busy/views``, and the small ones, with the list of spare cells, are committed in ``handoff/psc-busy``.
The figures below are those of run R30, which run R31 repeated on commit 7220334.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.5
     - Release 1.6
   * - ``cmd_busy`` with a lone prefetch on an idle block
     - low for one cycle after the edge that takes the miss entry
     - high until the fill is installed
   * - Cells, placed and routed
     - 65,370, of them 1,008 spare cells
     - the same cells, with the spares ``spare_c12_and20`` and ``spare_c05_buf0`` connected
   * - Setup at SS, hold at FF (sign-off)
     - +22.2 ps, +12.6 ps
     - +22.2 ps, +12.6 ps
   * - ``clk`` and ``ring_clk`` insertion
     - as in the release 1.5 section
     - release 1.5's to within 0.1 ps
   * - Timing views
     - ``handoff/psc-fix``
     - ``handoff/psc-busy``, within 0.14 ps of release 1.5's

Release 1.6 takes release 1.5's place with no change of the top's floorplan, pins or clock balance. Take ``handoff/psc-busy`` in place of ``handoff/psc-fix``, and the netlist, parasitics and GDS from ``make busy-views``.
If your firmware or engine top waits for ``cmd_busy`` to read low before it takes the block for idle, it needs release 1.6: releases 1.0 to 1.5 can show it low while a prefetch's AXI read is about to leave.
The spare list ``handoff/psc-busy/spare_cells.txt`` marks the two used spares. A later fix in ``u_lookup``, ``u_miss``, ``u_scoreboard`` or ``u_req`` finds the nearest unused BUFx2 up to 36.3 um away, and the BUFx4f of every cluster is still free.
