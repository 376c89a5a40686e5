R12: release 1.0 with the review's testbench
============================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit 56d0e73, beside the locked limits.
That commit holds release 1.0's RTL, constraints and flow settings unchanged, and adds the testbench cases, the protocol model changes, the congestion report and the documents of review rows H-1 to H-4.
The run rebuilt the layout and views, ran the whole sign-off with the release bars and the own checks, and took 50 minutes.

The verdict was ``SIGNOFF PASS psc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check comparing against the runs/signoff.csv of R09::

    PASS  bench        16 of 16 items passed, 1337 s
    PASS  coverage     3 of 3 items passed, 1660 s
    PASS  gatesim      24 of 24 items passed, 2126 s
    PASS  mutants      2 of 2 items passed, 2481 s
            note: survivor 16 (all): rtl/psc_clock_gate.sv:9: u_aligner.u_clock_gate.test_enable stuck at 1 at pin SE of u_drain.u_read_gate.u_icg
            note: survivor 91 (control): rtl/psc_image_store.sv:89: '|queue_busy' stuck at 1, in the logic of u_image_store.write_need
    PASS  record       22 of 22 items passed, 0 s

The own checks passed, 20 of 20.

The gate-level runs of the new cases (``queue_pressure``, ``probes_with_entries_taken``, ``lookup_takes_last_entry`` and the timed ``install_finish_at_lookup``) passed on release 1.0's synthesized and final netlists, from three random starts and from all ones.
Coverage is unchanged, at 1,001 of 1,005 lines and 418 of 420 branches, and the lines and branches left are the two arms that review row H-2 shows no input can reach::

    coverage lines pass 99.602 % (at least 90), 1001 of 1005 covered; not rtl/psc_image_store.sv:209, rtl/psc_image_store.sv:210, rtl/psc_lookup.sv:648, rtl/psc_lookup.sv:649
    coverage branches pass 99.524 % (at least 90), 418 of 420 covered; not rtl/psc_image_store.sv:209 (if), rtl/psc_lookup.sv:640 (else)

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - R09
     - R12
   * - setup slack at SS, both modes (sign-off)
     - +49.9 ps
     - +49.9 ps
   * - hold slack at FF, both modes (sign-off)
     - +8.7 ps
     - +8.7 ps
   * - synthesized cells, standard-cell area
     - 46,466, 7,878.6 um2
     - 46,466, 7,878.6 um2
   * - wire length
     - 634,159 um
     - 634,159 um
   * - skew and insertion at SS (own check)
     - 69.0 ps, 284.3 ps
     - 69.0 ps, 284.3 ps
   * - idle power, share of sustained (own check)
     - 3.19%
     - 3.19%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The layout picture equals R09's byte for byte, so the layout and views of release 1.0 stand as they were handed over.
