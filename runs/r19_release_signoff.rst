R18 and R19: sign-off of all three releases from a clean checkout
==================================================================

Both runs were ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` on a clean clone beside the locked limits.
Each built release 1.0 and release 1.1 from synthesis to GDS, then release 1.2 by applying both patches to copies, synthesizing the patched RTL and running the status ECO on release 1.1's final database from the same run, and ran the whole sign-off with the release bars and the own checks on each layout.

R18, on commit 948b2a2, took 4,527 s and gave ``SIGNOFF PASS`` for all three configurations, with every own check of releases 1.0 and 1.1 passing (20 of 20 each), but 21 of 22 own checks of release 1.2::

    SIGNOFF PASS psc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS psc-compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS psc-status: 31 passed; not applicable: antenna, levels, faults
    Own: own-floorplan-bad FAILED in 1 s, log in build/own-status/logs/own-floorplan-bad.log
    check_floorplan: the bad case should fail ['halo', 'macro_orientation', 'pin_side', 'routing_layers', 'scan_chains', 'scan_flops', 'utilization'], but failed ['halo', 'macro_orientation', 'macros', 'outline', 'pin_side', 'routing_layers', 'scan_chains', 'scan_flops', 'utilization']

The floorplan check of release 1.2 read ``flow/status/config.mk``, which holds only an include of release 1.1's settings, so it found no outline and failed two checks beyond the planted faults.
Release 1.2's floorplan is release 1.1's, so commit 73269b4 gives the check ``flow/compact/config.mk``, and it then failed exactly the planted checks.
The layouts, views and sign-off figures do not depend on that change.

R19, on commit 73269b4, is release 1.2's sign-off run. It took 3,995 s and ended with exit 2::

    SIGNOFF PASS psc: 30 passed; not applicable: frozen, antenna, levels, faults
    20 passed, 0 failed
    SIGNOFF PASS psc-compact: 31 passed; not applicable: antenna, levels, faults
    20 passed, 0 failed
    PASS  corners      11 of 11 items passed, 204 s
    Killed
    22 passed, 0 failed

The sign-off command of ``psc-status`` was killed by the kernel for want of memory after 15 checks had passed, because ``--record`` runs of the two finished configurations and of ``psc-status`` had been started beside it on the same build, four sign-off runs at once on 47 GB.
Release 1.2's own checks all passed in the same run, the floorplan check on its bad case among them.
The sign-off of ``psc-status`` with the release bars was then run alone on R19's build, ``signoff run signoff/psc_status.toml --release -j 10``::

    SIGNOFF PASS psc-status: 31 passed; not applicable: antenna, levels, faults

.. list-table:: Sign-off figures of R18 and R19
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup slack, func, SS / TT / FF
     - +49.9 / +189.3 / +247.7 ps
     - +55.1 / +185.3 / +250.5 ps
     - +55.1 / +184.7 / +250.7 ps
   * - Hold slack, func, SS / TT / FF
     - +13.4 / +15.7 / +8.7 ps
     - +32.1 / +21.0 / +12.3 ps
     - +32.1 / +21.0 / +12.3 ps
   * - Static drop
     - 2.12%
     - 1.90%
     - 1.90%
   * - Synthesized and placed cells
     - 46,466 and 57,891
     - 46,466 and 61,429
     - 46,449 and 61,473
   * - Die
     - 38,909.6 um2
     - 30,985.6 um2
     - 30,985.6 um2
   * - Frozen check
     - not applicable
     - ports and pin order against release 1.0
     - ports, pin order, outline, placement and clock tree against release 1.1: 44 cells added, 0 removed, 0 resized, 0 moved, 103 nets routed again

Release 1.0's and release 1.1's figures equal those of runs R09 and R16, and release 1.2's those of run R17.
Release 1.2's own checks gave a skew of 49.3 ps and an insertion delay of 276.6 ps at SS, timing models within 0.67 ps of the flat layout, hold buffers at 5.16% of the cell area, idle power at 3.25%, every scan chain shifting, no control output unknown after reset, a hit latency of 7 cycles on the patched RTL, and 11 of 11 status fault cases caught, with the fault that no read can see left uncaught as it must be.

The ``--record`` runs on R19's build, each with its own output folder, all passed and left runs/signoff.csv unchanged, because every figure equals the committed record (release 1.2's rows were written by a ``--record`` run on run R17's final build at commit 05c673b)::

    SIGNOFF PASS psc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS psc-compact: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS psc-status: 30 passed; not applicable: antenna, levels, faults, record

A first ``--record`` run of ``psc-compact`` was killed with the sign-off above and was run again alone.
A clean-checkout CI run of commit 73269b4 passed 12 of 12 steps in 727 s while R19 ran beside it.
