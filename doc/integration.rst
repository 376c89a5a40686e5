Integration notes
=================

These notes are for you when you place ``psc`` in a graphics engine.
They cover what the engine top must provide and what it receives.
The ports and their behaviour are specified in the interface document.

Clocks and resets
-----------------

``clk`` runs at 1.067 GHz and ``ring_clk`` at 250 MHz, with no phase relation.
Both must run while their reset is asserted, and each reset must stay asserted for at least four cycles of its clock.
Resets take effect at the second edge of their clock, so the engine's fabric and units must not rely on ``axi_arvalid`` or ``unit_valid`` falling earlier than that.
Reset the AXI fabric and the units with ``rst_n``, because a core reset drops outstanding reads and undelivered writes.

Timing
------

The block is closed against these budgets outside it, measured from the mean clock arrival at its port registers.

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
The insertion delay measured at the ``clk`` pin is given with the timing model, so that you can balance the block against its neighbours.

Ring
----

The block is one node of the register ring.
Give it a hop count, keep six idle words after every data word, and expect a read to return zero when the core is in reset or the node is still busy.

Physical
--------

The outline is a 2:1 rectangle with the command and ring pins on the west edge, the AXI pins on the north edge over the fill buffer, ``clk`` at the middle of the north edge and the unit buses on the east edge.
Signals use M1 to M7.
The supply mesh is on M8 and M9, and the engine top connects to it there.
