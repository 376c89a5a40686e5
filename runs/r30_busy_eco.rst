R30: release 1.6, cmd_busy over a prefetch's allocation
=======================================================

R30 built and signed off release 1.6 on the working tree of commit f3a486c, with release 1.5's layout built under it.
``make busy-signoff-layout FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` took 57 minutes, and its ``--record`` run wrote psc-busy's rows to ``runs/signoff.csv``::

    SIGNOFF PASS psc-busy: 30 passed; not applicable: antenna, levels, faults, record
    Own: failed: none
    26 passed, 0 failed

Cause
-----

In release 1.5, ``cmd_busy`` fell for one cycle after the edge that takes a lone prefetch's miss entry.
The prefetch's compare outcome waits one cycle in the lookup's allocation register (``allocate_valid_q``) before the miss unit takes the entry, and no unit's busy term counted that register.
``eco/busy_rtl.patch`` adds it to ``lookup_busy``.

Change
------

``busy_q``'s data is a NOR2 of the synchronized core reset and an AND of the units' idle terms.
``flow/busy_eco.tcl`` found that NOR (``_09705_``) from the register's D pin, took the unused spare AND2 nearest it, and put it between the idle term and the NOR, with the allocation register's QN as its second input::

    ECO: busy_q's data gate _09705_, idle term _06256_ on pin B
    ECO: spare spare_c12_and20 (AND2x2_ASAP7_75t_L), 10.15 um from _09705_
    ECO: the allocation net's nearest pin, on _08857_, is 29.19 um from the AND2
    ECO: spare spare_c05_buf0 (BUFx2_ASAP7_75t_L), 5.40 um from _08857_
    ECO: spare_c05_buf0 drives eco_busy_allocate from _02525_
    ECO: spare_c12_and20 joins _06256_ and eco_busy_allocate into eco_busy_idle

A first try without the buffer put 30 um of new wire on the allocation register's QN net. Its wire load rose from 3.3 to 8.3 fF and its worst other path lost 39 ps, against the spare plan's rule that a fix wire over 20 um gets a BUFx2. With the buffer the net's worst path lost 10 ps.
Detailed routing of the six changed nets ended with no violation.

.. list-table:: Worst setup at SS through the changed nets (router's report on the extracted layout)
   :header-rows: 1

   * - Path
     - Release 1.5
     - Release 1.6
   * - Idle terms to ``busy_q``
     - +114.4 ps
     - +87.9 ps
   * - Allocation register QN to its other loads
     - +133.3 ps
     - +123.1 ps
   * - Allocation register to ``busy_q``, hold at FF
     - no path
     - +71.5 ps (global-route estimate)

Sign-off
--------

The frozen check against release 1.5's final DEF found no change of ports, pin order, outline, placement, clock tree or base layers, with 0 cells added, removed, resized or moved and 6 nets routed again.
Both equivalence checks passed: the final netlist against the resynthesized RTL of release 1.6, and against that RTL directly.
Setup at SS is +22.2 ps (+247.2 ps in shift mode), at TT and FF +128.2 and +167.0 ps, and hold at FF +12.6 ps, where release 1.5 had +247.4 ps in shift mode and +128.5 ps at TT and the same otherwise.
The bench's twelve runs passed with the directed case and the idle check, at 11 cycles a bind, with 99.41% of lines and 99.30% of branches covered and 28 of 30 and 19 of 20 mutants caught, with survivors 16, 18 and 91, as in release 1.5.
The own checks gave skew 46.3 ps and insertion delay 289.3 ps at SS, hold buffers 5.10%, 24.7% SLVT cells, idle power 3.58% of the sustained, view differences of 2.67, 2.77 and 2.47 ps and 11 of 11 status fault cases caught.
The spare check passed with the two used spares, worst reach 25.97 um of the plan as placed, and reported the nearest unused BUFx2 up to 36.29 um from ``u_lookup`` and ``u_miss``.

The directed case's bad input, release 1.6's test patch on release 1.5's sources (``own-busy-case-bad``), failed as it must::

    cycle 474: FAIL axi_arvalid 1 unit_valid 0x00 with no request accepted since cmd_busy was low at cycle 473
    cycle 57206: FAIL prefetch on an idle block, read latency 2: cmd_busy low after edge 57206, 4 edges after the prefetch was accepted, before the fill's last beat
    cycle 57724: FAIL prefetch on an idle block, read latency 40: cmd_busy low after edge 57724, 4 edges after the prefetch was accepted, before the fill's last beat

On those sources the idle check also fails in tests ``miss``, ``deadlock`` and both ``status`` runs. Runs of the same bench on release 1.6's sources, made while the test patch was written, armed it between 6 and 301 times each and saw no fetch or write while it was armed.

Not checked
-----------

The global route was incremental, so no overflow figure was taken after the change.
Mutant 18 (bit 3 of the tag address stuck at 1 at way 3's tag macro) survives in releases 1.5 and 1.6 and has no test yet.
