R08: image store SRAM clock pins one buffer higher
==================================================

Trial of commit 4dec056 by ``make gds`` on 8 threads, against the layout of R07 (commit 10c36b7, same thread count).
The sinks report of R07 showed the image store's write clock pins as the latest sinks of ``clk`` at SS, 12 to 26 ps after the queue flops that feed them, so the tree hook took these pins from the net above their leaf buffer instead of from the leaf level.

The pins then led their feeding flops by 1 to 17 ps, as the plan intended, but the result was worse on every other count.
Each image store macro's read clock sits on the same net as its write clock and came early too, to 205.2 ps, while the queue flops ended later, at 293.2 ps::

    sinks: skew 88.0 ps, from u_image_store.g_column[5].u_macro.u_macro/rclk to u_image_store.g_column[3].u_queue.slot_row[32]$_DFFE_PP_/CLK
    sinks: skew over the flops alone 71.2 ps

.. list-table:: R07 against the trial, from the flow's final reports and the sinks report at SS
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - clock skew at SS, flops and SRAM pins
     - 69.0 ps
     - 88.0 ps (over the 80 ps limit)
   * - skew at SS over the flops alone
     - 50.9 ps
     - 71.2 ps
   * - image store SRAM pins against their feeding flops
     - 12.5 to 26.0 ps late
     - 1.1 to 16.7 ps early
   * - hold cells in the image store macros' input cones
     - 96
     - 182
   * - hold cells, whole block
     - 3,912 (3.25% of the cell area)
     - 4,163 (3.48%)
   * - setup slack at SS after the ECO
     - +39.1 ps
     - +10.9 ps
   * - hold slack at FF after the ECO
     - +9.0 ps
     - +9.0 ps

The pins went back to the leaf level in commit d0f31de.
Only the flow's own figures and the project's reports were read for this trial; it had no sign-off run.
