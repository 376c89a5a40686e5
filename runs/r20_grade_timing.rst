R20: release 1.2 timed at 833 ps
=================================

Release 1.2's routed layout, as built in run R17 and signed off in run R19, was timed at the 1.2 GHz grade's clock without any change to the layout.
``make report-setup-classes FUNC_SDC=constraints/psc_fast_func.sdc`` read the final database with its extracted parasitics at SS, one corner in one session, with the grade's functional constraints (833 ps, release 1.0's outside port delays in ps, the 5% derates) and with the shift constraints, and sorted every setup endpoint with negative slack into a class.
``make report-hold`` gave hold at FF by class in both modes on the same layout.

Every class of the functional mode misses, by 59.0 ps at worst, and the shift mode passes::

    classes: func mode at SS on build/status/results/asap7/psc/eco/6_final.odb with constraints/psc_fast_func.sdc
    classes: worst setup slack -59.0 ps at u_image_store.g_column[6].u_macro.u_macro/wdata_in[35]
    classes: 2875 endpoints under 0 ps
    classes: shift mode at SS on build/status/results/asap7/psc/eco/6_final.odb with constraints/psc_shift.sdc
    classes: worst setup slack 317.3 ps at u_config.read_data_q[0]$_DFFE_PP_/D

.. list-table:: Failing setup endpoints at SS, functional mode, 833 ps
   :header-rows: 1
   :widths: 22 9 10 11 48

   * - Class
     - Endpoints
     - Worst, ps
     - TNS, ps
     - Worst path
   * - Image store
     - 1,947
     - -58.2
     - -38,188.9
     - expander lane unit flops to the intake's column rank
   * - Image store to its macros
     - 407
     - -59.0
     - -14,243.0
     - a queue's count through the write select to a macro's write data, 50 loads on one select
   * - Lookup
     - 264
     - -52.7
     - -5,639.2
     - a miss entry's install flop to the replacement state
   * - Tag to aligner (any path into the aligner register)
     - 161
     - -44.1
     - -1,836.7
     - a miss entry's state flop through the hit select to ``pair_data_q``
   * - Tag to aligner, from a tag or data macro
     - 2
     - -6.5
     - -11.8
     - a tag macro's read data through compare and way select
   * - Command inputs
     - 34
     - -46.5
     - -648.5
     - ``cmd_inv_valid`` to the request register's enables, through four hold delay cells
   * - Unit credit inputs
     - 10
     - -42.3
     - -227.9
     - ``unit_credit[7]`` through the credit counter's increment
   * - Unit outputs
     - 8
     - -4.2
     - -16.1
     - ``unit_valid[3]`` through the reset gate
   * - AXI outputs
     - 1
     - -14.4
     - -14.4
     - the reset synchronizer through a buffer, the reset gate and two hold delay cells to ``axi_rready``
   * - Drain, and drain to the image store macros
     - 14 and 15
     - -31.8 and -36.4
     - -154.6 and -277.0
     - a queue's head to the readable flags, a credit count to a macro's read enable
   * - Scoreboard, and scoreboard to a tag macro
     - 1 and 1
     - -33.9 and -1.2
     - -33.9 and -1.2
     - the request's block to the looked flags
   * - Miss entries to a bank macro
     - 6
     - -25.0
     - -104.2
     - an entry's state to a bank's chip enable
   * - Configuration to the image store macros
     - 2
     - -28.1
     - -41.2
     - the credit limits to a macro's read address
   * - Expander
     - 2
     - -16.7
     - -21.3
     - the aligner window to the record offset
   * - Request
     - 1
     - -11.8
     - -11.8
     - the aligner's position to ``bind_ready_q``
   * - Clock gating
     - 1
     - -1.9
     - -1.9
     - the drain's position to its read gate's enable
   * - Scan, functional and shift modes
     - 0
     - 
     - 
     - shift mode's worst slack is 317.3 ps, on a crossing bounded to 937 ps

No port class of the ring or the AXI inputs fails, and the scan ports keep 85.1 ps at the functional mode's 166.6 ps.
Hold at FF does not depend on the period and is that of release 1.2: 12.4 ps at worst, on scan paths, 17.7 ps on flop-to-flop paths, 23.7 ps into SRAM pins and 24.1 ps at ports.

The layout was synthesized for 937 ps with 7.7% SLVT cells, and its repair kept only 2.14% of them, so every class is logic that was built and sized for a period 104 ps longer.
No class misses by more than 7% of the period, the tag-to-aligner cycle proper by 6.5 ps, and synthesis for 833 ps with SLVT cells and repair at each stage can recover that.
The port inputs carry hold delay cells in their paths: 124 ps of the 415 ps on ``cmd_inv_valid`` and 76 ps of the 273 ps on ``axi_rready``.
Every port keeps a minimum delay of 0 ps from the mean clock arrival, so hold repair must put delay on each path whose register is clocked after the mean, and that delay comes out of the setup window.
The launch and capture clocks also lose about 25 to 35 ps to the 5% derates on the 250 ps tree, less the trunk that they share.
Nothing in these figures calls for an RTL change, and the plan in the specification's 1.2 GHz grade section starts from synthesis.

The same report showed that ``make report-hold`` had until now read the functional constraints in shift mode as well, because the router's environment named ``OWN_SDC`` after the mode's file; the hold report of shift mode in runs R07 and R09 is therefore the functional mode's.
The reports now pass the mode's file under a name of their own, and R20's shift-mode hold figures are read with ``constraints/psc_shift.sdc``; they equal the functional mode's to 0.1 ps, because hold does not depend on the period and scan inputs are timed in both modes.
