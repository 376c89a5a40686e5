R23: all four releases from a clean checkout
============================================

R23 is release 1.3's sign-off run and the first single run to give every level's verdict.
``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 411cc5b, with nothing else started beside it, and built every layout from synthesis to GDS, the hand-off views, the whole sign-off of each configuration with the release bars and the own checks, in 7,198 s::

    SIGNOFF PASS psc: 30 passed; not applicable: frozen, antenna, levels, faults
    20 passed, 0 failed
    SIGNOFF PASS psc-compact: 31 passed; not applicable: antenna, levels, faults
    20 passed, 0 failed
    SIGNOFF PASS psc-status: 31 passed; not applicable: antenna, levels, faults
    22 passed, 0 failed
    SIGNOFF PASS psc-fast: 31 passed; not applicable: antenna, levels, faults
    22 passed, 0 failed

Every sign-off figure equals that of the run that the README names for it: R09 for release 1.0, R16 for release 1.1, R19 for release 1.2 and R22 for release 1.3, so the record check passed on each against runs/signoff.csv.
The synthesis script changed between R19 and R23, and releases 1.0 to 1.2, which leave its new effort setting unset, gave the same netlists and layouts.

.. list-table:: Sign-off figures of R23
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Period
     - 937 ps
     - 937 ps
     - 937 ps
     - 833 ps
   * - Setup slack, func, SS / TT / FF
     - +49.9 / +189.3 / +247.7 ps
     - +55.1 / +185.3 / +250.5 ps
     - +55.1 / +184.7 / +250.7 ps
     - +29.4 / +134.5 / +171.3 ps
   * - Hold slack, func, SS / FF
     - +13.4 / +8.7 ps
     - +32.1 / +12.3 ps
     - +32.1 / +12.3 ps
     - +35.0 / +12.5 ps
   * - Static drop
     - 2.12%
     - 1.90%
     - 1.90%
     - 2.11%
   * - Placed cells
     - 57,891
     - 61,429
     - 61,473
     - 63,435

The own checks gave the figures of those runs as well.
The views check, which now takes an output's latest and earliest arrival over every launching register, read the same largest differences for releases 1.0 to 1.2 as the old one had (2.12, 0.67 and 0.67 ps at worst), and 2.37 ps for release 1.3.
Release 1.3's own checks gave a skew of 55.9 ps and an insertion delay of 261.6 ps at SS, hold buffers at 5.63% of the cell area, and 11 of 11 status fault cases caught at 833 ps.

The ``--record`` runs on R23's build, two at a time and each with its own output folder, all passed and left runs/signoff.csv unchanged, because every figure equals the committed record (release 1.3's rows were written by the ``--record`` run of R22)::

    SIGNOFF PASS psc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS psc-compact: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS psc-status: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS psc-fast: 30 passed; not applicable: antenna, levels, faults, record
