R17: status register ECO on release 1.1's routed layout
=======================================================

``make status-gds`` ran ``flow/status_eco.tcl`` on release 1.1's final database, rebuilt in the same build folder on 8 threads with the figures of run R16 (61,429 cells, setup at SS 45.1 ps and hold at FF 12.4 ps in the flow's own report).
The ECO adds the read logic of STATUS and CREDIT_WAIT in front of the read data flops and beside the field sources (specification, Status registers ECO), legalizes the new cells with every cell of release 1.1 fixed, repairs the new nets only, routes the changed nets again and fills.
Each attempt took about 30 s, with the final extraction.
Sign-off runs of ``signoff/psc_status.toml`` judged each attempt, at first with the RTL patch alone, because the test patch was being written beside it.

Attempt 1 stopped three times in the script before it wrote a database.
The register names in the database keep their brackets escaped, so the first lookup found no cell.
Marking release 1.1's nets as not to be touched before the new pins were connected made the database refuse the connections, so the marks moved after the wiring.
The fill was taken out after the list of cells to fix had been made, so restoring that list touched deleted fill cells.
With these mended, the ECO placed 43 cells, the repair added one buffer and resized one new cell, and detailed routing went from 29 violations to 0 in three iterations::

    ECO: added 43 cells and 43 nets, and taps on 48 nets of release 1.1
    Timing: ECO placed at slow: setup WNS 16.4 ps TNS 0.0 ps, hold WNS 33.9 ps TNS 0.0 ps
    Timing: final at slow: setup WNS 45.0 ps TNS 0.0 ps, hold WNS 30.7 ps TNS 0.0 ps
    Timing: final at fast: setup WNS 234.1 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps

The 16.4 ps after placement is a global-route estimate on a path of release 1.1 (a miss entry's state flop to a data bank) and not a new path. The extracted final reads 45.0 ps, 0.1 ps below release 1.1.
Sign-off's frozen and equivalence checks then failed to read the final netlist, because each new cell and the net that it drives had the same name (review row E-1).

Attempt 2 gave the nets the suffix ``_net``.
The frozen check passed 5 of 5 (ports, pin order, outline, placement and clock tree) and the equivalence check 6 of 6.
A whole sign-off run of the result passed 24 checks, among them routing, DRC, LVS, slack, rtl and the goals, and failed these:

- bench, coverage, mutants and gatesim, on the runs of the test patch, which did not yet know its new test;
- grid and IR, since the 43 new cells and every fill cell had no supply net (``108214 supply pins are on no net of their kind``). The ECO had marked every net of release 1.1, VDD and VSS too, as not to be touched, and global connection skips such a net;
- record, with no row for ``psc-status`` yet.

Attempt 3 leaves the supply nets free.
Grid passed 7 of 7, IR 2 of 2 at 1.90%, DRC 3 of 3 and the frozen check 5 of 5 again, and the flow's figures did not change.

.. list-table:: Release 1.1 (R16) and the ECO (attempts 2 and 3), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the ECO
   * - Setup slack, func, SS / TT / FF
     - +55.1 / +185.3 / +250.5 ps
     - +55.1 / +184.7 / +250.7 ps
   * - Hold slack, func, SS / TT / FF
     - +32.1 / +21.0 / +12.3 ps
     - +32.1 / +21.0 / +12.3 ps
   * - Placed cells, cell area
     - 61,429, 8,076.0 um2
     - 61,473, 8,080.8 um2
   * - Synthesized cells
     - 46,466
     - 46,449 (the patched RTL)
   * - Static drop
     - 1.90%
     - 1.90%
   * - Power, whole block
     - 105.49 mW
     - 105.50 mW
   * - cells added, removed, resized, moved
     -
     - 44, 0, 0, 0
   * - Nets routed again
     -
     - 103

The worst new paths, from ``make status-report-eco`` on the extracted layout::

    eco: setup at slow through the new logic: slack 252.3 ps, u_core_reset_sync.stage2_q$_DFF_P_/QN to u_config.read_data_q[0]$_DFFE_PP_/D
    eco: hold at fast through the new logic: slack 45.5 ps, u_config.read_data_q[8]$_DFFE_PP_/QN to u_config.read_data_q[8]$_DFFE_PP_/D

The setup path runs from the core reset through the drain's held-flag logic, the CREDIT_WAIT buffer of unit 0 and about 125 um of wire to the AO221 of bit 0. The hold path is the read data flop's own hold loop through the new AO21 of bit 8.
Setup at TT fell by 0.6 ps on a path of release 1.1, from the extraction of wires beside the new ones, and the clock insertion delays moved by at most 0.2 ps for the same reason.

``doc/psc_status_eco.png`` (``make status-eco-picture``) shows release 1.1's layout with the new cells marked and the new nets drawn.
The whole sign-off of release 1.2 with the test patch and the own checks is run R18.
