R29: release 1.5 from a clean checkout
======================================

R29 is release 1.5's sign-off run.
``make fix-signoff-layout FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit c5c1971, with no build folder.
It built release 1.3's and release 1.4's layouts for the frozen check, release 1.5's layout from synthesis through its spares to GDS, the hand-off views, the whole sign-off of ``psc-fix`` with the release bars and the own checks, in 4,356 s (1 h 13 min), and ended with exit status 0::

    SIGNOFF PASS psc-fix: 31 passed; not applicable: antenna, levels, faults
    Own: failed: none
    24 passed, 0 failed

The record check compared every figure with the rows that R28's ``--record`` run wrote and found them within 2%; they are equal. Setup at SS is +22.2 ps (0.022193 ns), hold at FF +12.6 ps (0.012605 ns), and the bind rate 11 cycles.
The own checks gave R28's figures: skew 46.3 ps and insertion delay 289.3 ps at SS, hold buffers 5.10%, 24.7% SLVT cells, idle power 3.58% of the sustained, view differences of 2.67, 2.76 and 2.47 ps, 11 of 11 status fault cases caught, and a worst spare reach of 25.97 um. Every bad case failed as required, the spare check's with release 1.5's own list.
The clone's tracked files were unchanged after the run, hand-off copies included, so every view and list that the build wrote equals the committed one.

An earlier attempt on commit 0c2d64a stopped at once, because the clean clone had no build folder and the patches are applied in a scratch folder beside the copies::

    FileNotFoundError: [Errno 2] No such file or directory: '/var/cache/psc/rel/r29/build/eco.farw5jby'

Commit c5c1971 makes that folder's parent first, and changes nothing else.

CI
--

``env -i PATH=$PATH HOME= bash .ci/run`` on a clean clone passed 25 of 25 steps on commit 0c2d64a in 1,119 s and on commit c5c1971 in 1,320 s, both while this run went on beside it on the same machine. The three sign-offs of the sources run in the background, and release 1.5's (823 s on 0c2d64a) is the longest step beside the layouts.
