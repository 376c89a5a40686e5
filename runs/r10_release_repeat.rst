R10: release bars on the release commit
=======================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6c396d7, release 1.0, beside the locked limits.
The release commit differs from R09's commit 1ef5ef4 only in the README, runs/ and the run names of the integration notes, so this run repeats R09 on the release commit itself, with the release bars in the whole sign-off.
It took 55 minutes in all.

The verdict was ``SIGNOFF PASS psc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check comparing against the runs/signoff.csv of R09::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

The own checks passed, 20 of 20.
Every figure read here equals R09's: setup +49.9 ps at SS, hold +8.7 ps at FF, static drop 2.12%, skew 69.0 ps at SS with the SRAM pins, idle power 3.19%, 29 of 30 and 19 of 20 mutants, 46,466 synthesized and 57,891 placed cells, and a largest timing-model difference of 2.12 ps.
