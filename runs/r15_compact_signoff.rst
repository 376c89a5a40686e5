R15: whole sign-off of the compact layout
=========================================

``signoff run signoff/psc_compact.toml --record -j 14`` on the build of run R14's second attempt (commit 5460f43, whose layout inputs are those of commit 60197ca), beside the locked limits, gave ``SIGNOFF PASS psc-compact: 30 passed; not applicable: antenna, levels, faults, record`` in 34 minutes and wrote the 20 figures of ``psc-compact`` into runs/signoff.csv.
The own checks on the same build (``make compact-own-checks`` with its final database and parasitics) passed 20 of 20.

Every group that R14 left out passed: bench, coverage and mutants (29 of 30 and 19 of 20, the same survivors 16 and 91), the gate-level runs on the compact netlist, equivalence with the synthesized netlist and with the RTL, crossings, DRC, LVS and the rebuilt check of the eight committed views::

    PASS  rebuilt      8 of 8 items passed, 6 s
    PASS  frozen       2 of 2 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 620 s
    PASS  drc          3 of 3 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 1536 s
    PASS  ir           2 of 2 items passed, 1586 s
    PASS  clocks       16 of 16 items passed, 2056 s
    PASS  goals        6 of 6 items passed, 0 s

The DRC deck ran on 65 of the die's 325 windows, as for release 1.0, and 34,657 markers lie in the 15 rules that stock blocks break too.

.. list-table:: Sign-off figures, release 1.0 (R09) and the compact layout (R15)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
   * - Setup slack, func, SS / TT / FF
     - +49.9 / +189.3 / +247.7 ps
     - +55.1 / +185.3 / +250.5 ps
   * - Setup slack, shift, SS
     - +362.3 ps
     - +367.8 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +13.4 / +15.7 / +8.7 ps
     - +32.1 / +21.0 / +12.3 ps
   * - Clock skew over registers, clock latency, clock slew
     - 32.3 ps, 244.3 ps, 42.6 ps
     - 32.7 ps, 247.8 ps, 44.4 ps
   * - Static drop, worst rail
     - 2.12%
     - 1.90%
   * - Die area, cell area, wire length
     - 38,909.6 um2, 7,879 um2, 634,159 um
     - 30,985.6 um2, 8,076 um2, 631,416 um
   * - Power of the workload
     - 105.19 mW
     - 105.49 mW

The ECO's setup margin took setup at SS from R14's first attempt (+45.6 ps) to +55.1 ps.
Setup at TT stays 4.0 ps under release 1.0's, on a path that the ECO, which repairs at SS, does not see as critical, and the sign-off's clock latency and skew over registers are 3.5 and 0.4 ps higher.
Sign-off counts the compact core as 235.6 um wide (28,689 um2), from its rows, because no row reaches the east image store column at the core edge.
