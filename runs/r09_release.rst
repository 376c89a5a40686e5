R09: release sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1ef5ef4, beside the locked limits, on 8 threads, followed by ``signoff run signoff/psc.toml --release`` on its build.
The layout took 7 minutes, the sign-off 46 and the own checks 5.
This run wrote runs/signoff.csv.
Its layout is the same as R07's to the last figure, since the only changes since then were to the testbench, the view scripts and the documents.

The verdict of the whole sign-off was ``SIGNOFF PASS psc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  slack        36 of 36 items passed, 784 s
    PASS  crossings    7 of 7 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1629 s
    PASS  gatesim      24 of 24 items passed, 2213 s
    PASS  mutants      2 of 2 items passed, 2628 s
            note: survivor 16 (all): rtl/psc_clock_gate.sv:9: u_aligner.u_clock_gate.test_enable stuck at 1 at pin SE of u_drain.u_read_gate.u_icg
            note: survivor 91 (control): rtl/psc_image_store.sv:89: '|queue_busy' stuck at 1, in the logic of u_image_store.write_need
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared

The own checks passed, 20 of 20, each bad input failing as it must::

    Own:   clock tree: slow: skew 69.0 ps (limit 80), insertion delay 284.3 ps (limit 350)
    Own:   latency: the hit latency of at most 7 cycles passes
    Own:   idle power: idle 0.959 mW is 3.19% of the sustained 30.020 mW (limit 15%), typical corner, extracted parasitics
    Own:   views check: fast: largest difference -2.12 ps (unit_credit[4] hold rise against clk) over 260 figures of 65 ports, bound 3 ps

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - R09
   * - setup slack at SS, both modes (sign-off)
     - +49.9 ps
   * - hold slack at FF, both modes (sign-off)
     - +8.7 ps
   * - static drop, worst rail
     - 2.12% (14.8 mV)
   * - clock skew over registers (sign-off) and with the SRAM pins at SS (own check)
     - 32.3 ps and 69.0 ps
   * - mutants caught, all modules and control logic
     - 29 of 30 and 19 of 20
   * - lines and branches reached
     - 99.6% and 99.5%
   * - synthesized and placed cells
     - 46,466 and 57,891

Hold at FF
----------

``make report-hold`` on this layout gave the same classes as R07 (scan 9.0 ps, port 13.5 ps, flop to flop 15.3 ps, flop to SRAM pin 16.2 ps).
The ten worst endpoints of the functional mode are all scan paths::

    hold:  1     9.0 ps  scan               u_miss.r_data_q[37]$_DFF_P_/QN -> u_miss.r_data_q[62]$_DFF_P_/SI
    hold:  2     9.6 ps  scan               u_image_store.g_column[4].u_queue.entry_value[2][3]$_DFFE_PP_/QN -> u_image_store.intake_value[1][139]$_DFFE_PP_/SI
    hold:  3     9.7 ps  scan               u_image_store.g_column[7].u_queue.entry_offset[2][8]$_DFFE_PP_/QN -> u_image_store.g_column[7].u_queue.entry_value[3][18]$_DFFE_PP_/SI
    hold:  4     9.8 ps  scan               u_drain.unit_value[231]$_DFFE_PP_/QN -> u_drain.held_data[2][25]$_DFFE_PP_/SI
    hold:  5     9.8 ps  scan               u_image_store.g_column[7].u_queue.entry_value[5][10]$_DFFE_PP_/QN -> u_image_store.g_column[5].u_queue.entry_value[4][16]$_DFFE_PP_/SI
    hold:  6     9.8 ps  scan               u_image_store.g_column[2].u_queue.entry_offset[0][5]$_DFFE_PP_/QN -> u_image_store.g_column[2].u_queue.entry_value[4][2]$_DFFE_PP_/SI
    hold:  7     9.8 ps  scan               u_image_store.intake_value[1][103]$_DFFE_PP_/QN -> u_image_store.g_column[6].u_queue.entry_value[0][24]$_DFFE_PP_/SI
    hold:  8     9.9 ps  scan               u_drain.unit_value[26]$_DFFE_PP_/QN -> u_drain.unit_value[174]$_DFFE_PP_/SI
    hold:  9    10.0 ps  scan               u_image_store.g_column[4].u_queue.entry_offset[4][8]$_DFFE_PP_/QN -> u_image_store.g_column[4].u_queue.entry_offset[3][8]$_DFFE_PP_/SI
    hold: 10    10.0 ps  scan               u_drain.unit_offset[76]$_DFFE_PP_/QN -> u_drain.unit_offset[80]$_DFFE_PP_/SI
    hold: 16755 endpoints timed

Release bars
------------

``signoff run signoff/psc.toml --release -j 8`` on the same build, after the run above had written runs/signoff.csv, gave ``SIGNOFF PASS psc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 48 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2413 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Nothing was left open or pending.
Not run for this record: the protocol models (``make model``), which model the cache protocol that no change since R06 touched.
