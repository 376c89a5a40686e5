R24: release 1.3 measured for the spare plan
============================================

The spare plan of release 1.4 needs the slack that a fix can spend in each part of release 1.3, the free room that the spares can take, and the cells that synthesis uses.
Every figure here was read on release 1.3's final layout as built by ``make fast-eco`` at commit e5a9ae7 (R21's layout, signed off in R22 and R23), with no change to it.

``make fast-report-setup-classes OWN_CLASS_SLACK_PS=120 OWN_REPORT_DB=build/fast/results/asap7/psc/eco/6_final.odb OWN_REPORT_SPEF=build/fast/results/asap7/psc/eco/6_final.spef`` timed the layout at SS with its extracted parasitics and the grade's constraints, and sorted every setup endpoint under 120 ps into a class::

    classes: func mode at SS on build/fast/results/asap7/psc/eco/6_final.odb with constraints/psc_fast_func.sdc
    classes: worst setup slack 24.7 ps at u_image_store.g_column[7].u_macro.u_macro/wdata_in[39]
    classes: 3961 endpoints under 120 ps
    classes: shift mode at SS on build/fast/results/asap7/psc/eco/6_final.odb with constraints/psc_fast_shift.sdc
    classes: worst setup slack 220.8 ps at u_config.read_data_q[8]$_DFFE_PP_/D

.. list-table:: Setup endpoints under 120 ps at SS, functional mode, 833 ps
   :header-rows: 1
   :widths: 30 12 12 46

   * - Class
     - Endpoints
     - Worst, ps
     - Worst path
   * - Image store into its macros
     - 408
     - 24.7
     - a queue's count through the write select to a macro's write data
   * - Image store
     - 2,523
     - 30.7
     - ``intake_read`` to a queue's slot row
   * - AXI outputs
     - 44
     - 30.1
     - ``arvalid_q`` to ``axi_arvalid``
   * - Drain, and drain into the macros
     - 9 and 37
     - 41.6 and 44.3
     - a queue's head to the drain's readable flags, and a held flag to a read address
   * - Clock gating
     - 3
     - 44.7
     - ``intake_read`` to the drain's read gate
   * - Command inputs, unit credits
     - 78 and 31
     - 49.9 and 51.3
     - ``cmd_bind_valid`` to the request block, a credit to its counter
   * - Lookup
     - 362
     - 56.2
     - a tag macro's read data to a valid bit
   * - Miss entries, and into the banks
     - 44 and 6
     - 72.7 and 58.2
     - the scoreboard's block to an entry's join, an entry's state to a bank's enable
   * - Expander
     - 11
     - 75.9
     - the remaining count to a lane's unit
   * - Tag to aligner, and macro to aligner
     - 192 and 128
     - 80.4 and 81.4
     - an entry's state through the hit select, and a tag's read data, to ``pair_data_q``
   * - Scoreboard, configuration, aligner
     - 40, 2 and 3
     - 90.4, 104.4 and 112.8
     - 
   * - Ring node
     - 0
     - 
     - every path has more than 120 ps

A scripted reading of the final database (``read_db`` in the router) gave the free room and the cells.
After the fill and decap cells are taken out, 259,528 sites are free outside the macros' halos and the placement blockages, about 3,780 um2, against 8,251.5 um2 of standard cells in 63,435 instances.
The image store holds 41.6% of that cell area, the drain 13.5%, the lookup 7.9%, and the other units between 0.4% and 3.8%; repair and hold buffers without a unit prefix hold 13%.
``SDFHx1`` is the flop of every chain, and ``AO32x1``, ``AO221x1``, ``AO222x2``, ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2`` and ``BUFx2`` in LVT are among the most used logic cells, next to their SLVT twins.
The library tables at SS give an x1 LVT gate about 16 ps into a short wire and about 7 ps more for each 10 um of wire that it drives, and the RC of the signal layers gives under 1 ps of wire delay at 10 um and 2.5 ps at 30 um.
The review of the plan showed that rule to be low on real nets (review row S-3), and the specification now takes the review's figures.

``scripts/plan_spares.py`` on the same DEF, with 48 clusters, put every unit's logic within 25.1 um of a cluster's place in its first version, against 34 to 54 um when each unit has only clusters of its own.
