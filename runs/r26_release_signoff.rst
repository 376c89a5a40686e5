R26: all five releases from a clean checkout
============================================

R26 is release 1.4's sign-off run, and signs off releases 1.0 to 1.3 in the same run.
``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 98cb61a. It built every layout from synthesis to GDS, then the hand-off views, the whole sign-off of each configuration with the release bars and the own checks, in 9,053 s (2 h 31 min), and ended with exit status 0::

    SIGNOFF PASS psc: 30 passed; not applicable: frozen, antenna, levels, faults
    20 passed, 0 failed
    SIGNOFF PASS psc-compact: 31 passed; not applicable: antenna, levels, faults
    20 passed, 0 failed
    SIGNOFF PASS psc-status: 31 passed; not applicable: antenna, levels, faults
    22 passed, 0 failed
    SIGNOFF PASS psc-fast: 31 passed; not applicable: antenna, levels, faults
    22 passed, 0 failed
    SIGNOFF PASS psc-spare: 31 passed; not applicable: antenna, levels, faults
    24 passed, 0 failed

The clone's tracked files were unchanged after the run, hand-off copies included. Every view and list that the build wrote equals the committed one.

Record runs
-----------

Once a level's verdict was given, a ``--record`` run of its configuration started on the same build, beside the release run, one level at a time. Each run used ``-j 8`` and its own output folder. All five passed and left runs/signoff.csv unchanged, so every sign-off figure equals the committed record. That record was written by R09 for release 1.0, R16 for release 1.1, R19 for release 1.2, R22 for release 1.3 and R25 for release 1.4::

    SIGNOFF PASS psc: 29 passed; not applicable: frozen, antenna, levels, faults, record          (1,474 s)
    SIGNOFF PASS psc-compact: 30 passed; not applicable: antenna, levels, faults, record  (1,179 s)
    SIGNOFF PASS psc-status: 30 passed; not applicable: antenna, levels, faults, record   (1,533 s)
    SIGNOFF PASS psc-fast: 30 passed; not applicable: antenna, levels, faults, record     (1,435 s)
    SIGNOFF PASS psc-spare: 30 passed; not applicable: antenna, levels, faults, record    (1,368 s)

Release 1.4's figures
---------------------

Release 1.4's record rows give setup slack at SS of +29.4 ps (0.029418 ns) and hold slack at FF of +12.5 ps (0.012535 ns). They give 8,367.7 um2 of cell area, 0.833 ns of period and 11 cycles a bind, as R25 did.
Its own checks, read from the run's logs, gave the same figures as R25:

- skew 55.9 ps and insertion delay 261.6 ps at SS, 42.8 and 163.6 ps at FF, and 46.2 and 197.2 ps at TT;
- hold buffers 5.63% of the cell area;
- 12,662 of 64,443 cells SLVT (19.6%);
- idle standard-cell power 1.220 mW, 3.48% of the sustained 35.115 mW at TT;
- largest differences of the views from the flat layout: 1.54, 2.08 and 2.37 ps at SS, TT and FF;
- 11 of 11 status fault cases caught;
- the spare check passed with a worst reach of 26.92 um (``u_miss`` to a NAND2 in SLVT), and its bad case, the layout without cluster 00, failed as required.

Each own check's bad case also failed as required, as the count of 24 includes.

Attempts that did not finish
----------------------------

Two earlier attempts at this run, both on a clean clone of commit 40efdf6, did not finish. That commit differs from 98cb61a by one sentence of the specification.

- The first attempt stopped after 24 minutes because the disk had filled ("No space left on device"). Older clones were removed, and the run was started again.
- The second attempt gave ``SIGNOFF PASS psc`` (30 passed) and ``SIGNOFF PASS psc-compact`` (31 passed), with 20 of 20 own checks each. The ``--record`` runs of both passed, in 1,370 and 1,345 s. The machine was then shut down, which ended the attempt and removed its logs. The last reading of its log, at 1 h 16 min, held only those two verdicts.

The figures of those two levels equal R26's.
