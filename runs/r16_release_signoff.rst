R16: sign-off of both releases from a clean checkout
====================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` on a clean clone of commit 2390a73, beside the locked limits, built release 1.0's and release 1.1's layouts from synthesis to GDS, their views, pictures, insertion and power reports, and ran the whole sign-off with the release bars and the own checks on both, in 2,749 s (exit 0).

- Release 1.0: ``SIGNOFF PASS psc: 30 passed; not applicable: frozen, antenna, levels, faults``, with the record check at 22 of 22 and the rebuilt check at 8 of 8; own checks 20 of 20.
- Release 1.1: ``SIGNOFF PASS psc-compact: 31 passed; not applicable: antenna, levels, faults``, with the frozen check (ports and pin order against release 1.0's final DEF) at 2 of 2, the goals at 6 of 6, the record check at 22 of 22 and the rebuilt check at 8 of 8; own checks 20 of 20.

The record was then renewed on the same build by ``signoff run signoff/psc.toml --record -j 14`` (``SIGNOFF PASS psc: 29 passed``, 903 s) and ``signoff run signoff/psc_compact.toml --record -j 14`` (``SIGNOFF PASS psc-compact: 30 passed``, 1,105 s), each with its own output folder.
Both wrote runs/signoff.csv with the same content as the committed file, because every figure equals that of R09 for release 1.0 and of R15 for release 1.1.
A first attempt with ``--release --record`` together was refused by the sign-off command, which writes the record only in a run of its own.

.. list-table:: Sign-off figures of R16
   :header-rows: 1

   * - Figure
     - Release 1.0 (R09)
     - Release 1.0 (R16)
     - Release 1.1 (R15)
     - Release 1.1 (R16)
   * - Setup slack, func, SS / TT / FF
     - +49.9 / +189.3 / +247.7 ps
     - +49.9 / +189.3 / +247.7 ps
     - +55.1 / +185.3 / +250.5 ps
     - +55.1 / +185.3 / +250.5 ps
   * - Hold slack, SS / TT / FF
     - +13.4 / +15.7 / +8.7 ps
     - +13.4 / +15.7 / +8.7 ps
     - +32.1 / +21.0 / +12.3 ps
     - +32.1 / +21.0 / +12.3 ps
   * - Static drop, die area, cell area
     - 2.12%, 38,909.6 um2, 7,878.6 um2
     - 2.12%, 38,909.6 um2, 7,878.6 um2
     - 1.90%, 30,985.6 um2, 8,076.0 um2
     - 1.90%, 30,985.6 um2, 8,076.0 um2
   * - Placed cells, power of the workload
     - 57,891, 105.19 mW
     - 57,891, 105.19 mW
     - 61,429, 105.49 mW
     - 61,429, 105.49 mW

Both layouts repeated their earlier runs exactly at eight flow threads, as the record checks and the rebuilt checks show.
