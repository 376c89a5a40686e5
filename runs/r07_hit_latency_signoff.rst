R07: whole sign-off after the hit latency fix
=============================================

``make signoff`` from a clean checkout of commit 10c36b7, on 8 threads.
This is the first layout with the write bypass of the image store queues (review finding L-1) and with the outline fixed at the freeze's 277.668 x 140.130 um.
The layout took 6 minutes and the sign-off 38.

The verdict was ``SIGNOFF FAIL psc (not signed off): 27 passed; failed: record``.
Every design check passed in both modes at every corner, and the goals passed with 11 cycles a bind at six lanes and a die of 38,909.6 um2.
The record check failed because runs/signoff.csv still held R06's figures and the RTL change moved three of them past 2%::

    fail measured: 1 recorded figures were not measured: bind_lane_cycles
    fail cell_area_um2: 7878.6, recorded as 7619.8 (within 152)
    fail synth_cells: 46466, recorded as 44801 (within 896)
    fail wire_length_um: 6.3416e+05, recorded as 5.9818e+05 (within 1.2e+04)

This run was not made with ``--record``, so the file was left as it was; the release run rewrites it.

Hit latency
-----------

The hit-latency check gave 7 cycles from the accepting ``clk`` edge to the first write sampled at an image store macro's write pins, for every hit into an idle block, against 8 before the fix.
The second of two binds accepted back to back takes 17 cycles to its first write, because its first lane waits behind the eleven cycles of the block ahead of it; deeper in the sustained stream a bind's first write comes 80 cycles after its acceptance, behind the seven binds already in the scoreboard, and first writes follow each other every 11 cycles.
The bypass path from the intake's front entry through the queue's select into the macros' write pins closed at SS with +45.8 ps (``wdata_in[26]`` of column 0), behind the intake's rank logic at +39.1 ps in the flow's own report.

Hold at FF by class
-------------------

``make report-hold`` on this layout, at FF with extracted parasitics and the sign-off's constraints of each mode.
The ten worst endpoints are all scan paths from one flop's output to a neighbour's scan input, 9.0 to 10.0 ps; the shift mode gives the same list.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst hold slack at FF
     - Endpoints
     - Worst endpoint
   * - scan
     - 9.0 ps
     - 7,207
     - ``u_miss.r_data_q[62]`` scan input
   * - flop to flop
     - 15.3 ps
     - 6,915
     - ``u_expander.lane_value[31]``
   * - flop to SRAM pin
     - 16.2 ps
     - 1,892
     - ``u_miss.u_fill_high.u_macro/wdata_in[5]``
   * - port
     - 13.5 ps
     - 741
     - ``u_ring.write_data_q[9]`` from ``ring_in_data``

Sign-off read 8.68 ps at FF, against 9.0 ps here; the difference is within what one hold path's slew and coupling reading can give.

Clock sinks at SS
-----------------

``make report-clock-sinks`` at SS with extracted parasitics and the driving cell of the constraints, without derates.
The skew of 69.0 ps runs from the fill buffer's write clock (215.3 ps) to an image store macro's write clock (284.3 ps).
Over the flops alone it is 50.9 ps.
The six latest sinks are image store write clocks, 12.5 to 26.0 ps after the queue flops that feed them, with 96 hold cells in their input cones.
The tag and data banks lead their feeding flops by 2 to 17 ps, and the fill buffer by 16 to 17 ps; the fill buffer still carries 222 hold cells, which the macro's hold time asks for and not its clock.
Trial R08 hung the image store's pins one buffer higher; it lowered nothing and broke the skew limit, so the pins stay at the leaf level.

.. list-table:: R06 against R07
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - hit latency into an idle block
     - 8 cycles (counted by the later check)
     - 7 cycles
   * - setup slack at SS (sign-off)
     - +66.2 ps
     - +49.9 ps
   * - hold slack at FF (sign-off)
     - +8.6 ps
     - +8.7 ps
   * - skew at SS with the SRAM pins (own check)
     - 72.0 ps
     - 69.0 ps
   * - static drop, worst rail
     - 2.12%
     - 2.12%
   * - synthesized cells
     - 44,801
     - 46,466
   * - utilization in the fixed outline
     - 52.98%
     - 53.63%
   * - hold cells, share of the cell area
     - 3.97%
     - 3.25%
   * - idle power, share of sustained
     - 3.22%
     - 3.19%

The own checks passed, 17 of 17, each failing on its bad input as it must.
