R27: releases 1.0 to 1.4 with full blocks bound in turn
=======================================================

The testbench's workload run now also binds, after its idle window, two pairs of full blocks in turn and one full block repeated, all within the rate's condition, and its bind-rate figure is the slowest of these streams and of the random stream.
R27 signed off releases 1.0 to 1.4 again with that testbench, on their layouts rebuilt from commit 55fba65 with ``FLOW_THREADS=8``, and renewed their record.
Each configuration ran ``signoff run signoff/NAME.toml --record -j 7`` with its own output folder, beside at most two other sign-off runs.
The list of open items, as the commit of this record holds it, had one row for each of the five levels, for the goal on ``bench_bind_cycles`` alone::

    SIGNOFF OPEN psc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record   (1,808 s)
    SIGNOFF OPEN psc-compact (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record  (1,541 s)
    SIGNOFF OPEN psc-status (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record   (1,937 s)
    SIGNOFF OPEN psc-fast (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record     (2,140 s)
    SIGNOFF OPEN psc-spare (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record    (2,091 s)

Every run of the bench passed, and the goal of at most 11 cycles a bind was the only item that failed::

    OPEN  goals        3 of 4 items passed, 0 s
    figures: ... bench_bind_cycles=12.32 bench_lanes=6 bench_cycles=23325 ...

Cause
-----

The workload's notes give the three streams of every level alike, at 0.937 and at 0.833 ns::

    full blocks in turn, stream 0: 12.23 cycles per bind
    full blocks in turn, stream 1: 12.32 cycles per bind
    full blocks in turn, stream 2: 11.00 cycles per bind

Streams 0 and 1 are pairs of full blocks that give one unit 20 or 22 writes in every two binds.
The drain grants each image store macro to the lowest unit that requests it, so the heavily loaded unit loses reads to lower units and never makes them up, its ring fills and the expander waits for it (review row V-1).
Stream 2, one of those blocks bound alone, and the random stream run at 11.00.
Release 1.5 repairs the drain (run R28).

Record
------

The runs changed these rows of runs/signoff.csv and left every other figure within the record's 2%.
The power figure is that of the whole workload run, which now carries about 7,500 cycles of heavy traffic more. The sustained and idle windows of the idle power check are unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - ``bench_bind_cycles``
     - ``bench_cycles``
     - ``power_mw``
   * - psc
     - 11 to 12.32
     - 15,846 to 23,325
     - 105.190 to 113.981
   * - psc-compact
     - 11 to 12.32
     - 15,846 to 23,325
     - 105.492 to 114.300
   * - psc-status
     - 11 to 12.32
     - 15,846 to 23,325
     - 105.497 to 114.306
   * - psc-fast
     - 11 to 12.32
     - 15,956 to 23,428
     - 115.398 to 125.539
   * - psc-spare
     - 11 to 12.32
     - 15,956 to 23,428
     - 115.402 to 125.543

Not run
-------

The own checks of releases 1.0 to 1.4 were not run again, since the testbench change touches only the workload run after its power windows, and the hand-off views, layouts and insertion figures are those of R26.
