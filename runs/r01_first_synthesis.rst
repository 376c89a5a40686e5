R01 and R02: first synthesis and the lane count
===============================================

The first synthesis of the whole RTL at the slow corner, 937 ps, LVT with SLVT allowed, at commit bcacaf9 (``make synth``).
It decided the lane count, as the plan required (DR-9).

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - ``LANES`` = 4
     - ``LANES`` = 5
     - ``LANES`` = 6
   * - image store
     - 12,622
     - 15,881
     - 22,220
   * - drain
     - 6,405
     - 6,939
     - 7,493
   * - lookup
     - 4,271
     - 4,000
     - 4,035
   * - top (port buffers, ties, busy)
     - 3,393
     - 4,158
     - 3,519
   * - miss
     - 1,584
     - 1,599
     - 1,601
   * - config
     - 1,571
     - 1,723
     - 1,593
   * - scoreboard
     - 1,163
     - 1,165
     - 1,175
   * - expander
     - 868
     - 1,055
     - 1,406
   * - aligner
     - 560
     - 1,530
     - 1,311
   * - request intake
     - 308
     - 307
     - 309
   * - ring node
     - 172
     - 157
     - 155
   * - reset synchronizers
     - 6
     - 6
     - 6
   * - total
     - 32,923
     - 38,520
     - 44,823

Six lanes come nearest the planned 50,000 cells, so ``LANES`` was set to 6.
The count by unit of the plan (20,000 to 30,000 cells at four lanes) was close, and the remaining gap to 50,000 is not padded.
The image store's write queues with a lane multiplexer on every slot are the largest part, and they grow with the lane count.

Six lanes give ceil(64 / 6) = 11 cycles per bind, so the product of ``bind_cycles`` and ``lanes`` is 66.
The locked goal of 64 is exact only at two and four lanes, so it stands in signoff/pending until it is restated.

At four lanes the synthesis estimated the clock missed by 35 ps, on the path from the core reset synchronizer to ``axi_rready``; placement then met it (R03).
