R22: release 1.3, first sign-off
================================

``make fast-signoff-layout`` took attempt B of run R21 through GDS, the hand-off views, the insertion and power reports, the whole sign-off of ``psc-fast`` and the own checks, on 8 threads, and ``signoff run signoff/psc_fast.toml --record`` then ran on the same build at commit d7b82c0.
Release 1.2's final DEF, against which the frozen check reads ports, pin order and outline, was rebuilt beside it from the same commit and gave views equal byte for byte to ``handoff/psc-compact`` and ``handoff/psc-status``.

The first sign-off failed only where nothing had yet been committed, and the record run passed::

    SIGNOFF FAIL psc-fast (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults
    SIGNOFF PASS psc-fast: 30 passed; not applicable: antenna, levels, faults, record

Between the two runs the hand-off views were committed, and the shift constraints of the grade took the 833 ps bounds of review row F-7, which left shift mode's setup at SS at +244.2 ps.

.. list-table:: Sign-off figures, release 1.2 (R19) and release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2, 937 ps
     - Release 1.3, 833 ps
   * - Setup slack, func, SS / TT / FF
     - +55.1 / +184.7 / +250.7 ps
     - +29.4 / +134.5 / +171.3 ps
   * - Hold slack, func, SS / TT / FF
     - +32.1 / +21.0 / +12.3 ps
     - +35.0 / +20.9 / +12.5 ps
   * - Clock skew over registers, clock latency
     - 32.7 ps, 247.8 ps
     - 36.1 ps, 228.8 ps
   * - Static drop, worst rail
     - 1.90%
     - 2.11%
   * - Synthesized and placed cells
     - 46,449 and 61,473
     - 46,448 and 63,435
   * - Coverage, lines and branches; mutants
     - 99.40% and 99.29%; 29 of 30, 19 of 20
     - 99.60% and 99.53%; 29 of 30, 19 of 20

The own checks passed 20 of 22 in the first run.
The floorplan check's bad case failed more checks than were planted (outline and macros as well), because the grade's settings include release 1.1's and the check read only the grade's own file; it now follows the include and fails exactly the planted checks.
The views check failed ``axi_rready`` by 7.8 ps at SS, 4.1 ps at TT and 3.5 ps at FF. Its flat figure came from the path of worst slack, which starts at the reset synchronizer, while the model's arc holds the latest arrival, from ``u_miss.rready_q``, 7.5 ps later, whose slack is better once the pessimism of their shared clock branch is removed::

    u_core_reset_sync.stage2_q$_DFF_P_/QN arr 397.493316 slack 78.649505
    u_miss.rready_q$_DFF_P_/QN arr 405.038909 slack 80.812347

The check now takes the latest and earliest arrival over every launching register, and reads 1.53 ps at SS, 2.09 ps at TT and 2.37 ps at FF, on the hold of ``unit_credit``; its bad input still fails it.
Both checks were run again on the same build and passed.

The other own checks gave a skew of 55.9 ps and an insertion delay of 261.6 ps at SS, hold buffers at 5.63% of the cell area, SLVT at 19.8% of the cells, idle power at 3.47% of the sustained figure (1.219 of 35.105 mW at 1.2 GHz), 8 of 8 chains shifting, no control output unknown after reset, a hit latency of 7 cycles, a utilization of 67.73% against 67.7%, and 11 of 11 status fault cases caught at 833 ps, with the fault that no read can see left uncaught as it must be.

Global routing leaves 1,292 tracks over adjusted capacity on 1,218 gcell edges, each with free tracks, against 432 in release 1.1, and detailed routing ended with 0 violations; the denser logic of the faster grade fills the same channels.
A clean-clone CI run of commit d7b82c0 passed 16 of 16 steps in 13 min 8 s beside the record run.
