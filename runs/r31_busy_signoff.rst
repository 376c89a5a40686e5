R31: release 1.6 from a clean checkout
======================================

R31 is release 1.6's sign-off run.
``make busy-signoff-layout FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 7220334, with no build folder.
It built release 1.5's layout from synthesis through its spares, release 1.6's metal-only change, the hand-off views, the whole sign-off of ``psc-busy`` with the release bars and the own checks, in 4,085 s (1 h 8 min), and ended with exit status 0::

    SIGNOFF PASS psc-busy: 31 passed; not applicable: antenna, levels, faults
    Own: failed: none
    26 passed, 0 failed

The record check compared every figure with the rows that R30's ``--record`` run wrote and passed.
The clone's final DEFs of release 1.5 and release 1.6 are byte-identical to those of R30's working tree, and the clone's tracked files were unchanged after the run, hand-off copies included.
The stage's new parity rule, inverted in a scratch copy, stopped on release 1.5's layout with ``_09705_/A takes the core reset through 4 inverters, so it carries ~rst``, and as committed gives R30's DEF.

CI
--

``env -i PATH=$PATH HOME= bash .ci/run`` on a clean clone of commit 7220334 passed 29 of 29 steps in 1,191 s while this run went on beside it. Release 1.6's sign-off of its sources (959 s) is the longest of the four background steps.
