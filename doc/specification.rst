Specification
=============

``psc`` is the pipeline state cache and binder of a GPU command processor.
It turns bind requests from the command parser into register writes on eight unit register buses.
A bind names a handle, the address of a 256-byte serialized state block.
The block caches 128 such blocks (4 ways of 32 sets, 32 KB), fetches misses over a read-only AXI4 port, expands each block's records into register writes and delivers them through a double-buffered image store.
It is one flat level on ASAP7, with a core clock of 1.067 GHz (937 ps) and a 250 MHz register ring.

What you see at the ports and registers is specified in the interface document.
This document is the plan: units, pipeline, memories, floorplan, clocking, power and test.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``clk``
     - core clock, 937 ps
     - every unit but the ring node, and all 32 SRAM clock pins
   * - ``ring_clk``
     - ring clock, 4 ns, asynchronous
     - ring node only
   * - ``rst_n``
     - core reset, active low
     - two-flop synchronizer on ``clk``
   * - ``ring_rst_n``
     - ring reset, active low
     - two-flop synchronizer on ``ring_clk``
   * - ``func``
     - mode
     - ``scan_en`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, both clocks at 5 ns (200 MHz)

Each reset synchronizer is two plain flops without asynchronous clear, so assertion is clocked as well as release.
The synchronizer output is the synchronous reset of every flop in its domain and also gates every valid and ready of the domain.
A port output therefore changes only on its own clock, and the parser and the next ring node never see a handshake fall inside their setup window.
The cost is a reset latency of two edges, which the interface document states.
The four synchronizer flops are the only unscanned flops.
Every clock gate's enable is forced on during reset, so gated branches see the reset edges.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Job
   * - ``req``
     - three request channels, ready flops, request registers, acceptance order invalidate, bind, prefetch
   * - ``scoreboard``
     - eight bind entries in acceptance order, two held invalidates with the set of older binds that use their handle
   * - ``lookup``
     - acceptance probe, in-order lookup, tag and data reads, 35-bit compare and 4:1 way select into the aligner register, valid bits, way holds, pseudo-LRU
   * - ``miss``
     - four miss entries, AXI read address and data, fill buffer, install into the tag and data banks
   * - ``aligner``
     - window over the last two word pairs, extraction of ``LANES`` dwords at the expansion position
   * - ``expander``
     - header decode and ``LANES`` lanes of register writes
   * - ``image_store``
     - eight register file macros, a four-entry write queue in front of each, half control and write mapping
   * - ``drain``
     - eight unit engines, read arbitration, credit counters, unit bus output registers
   * - ``ring``, ``config``
     - ring node on ``ring_clk``, registers and counters on ``clk``, request and acknowledge crossing

Each unit takes the free-running ``clk``, the synchronized reset ``rst`` (active high) and ``scan_en``.
A unit with a gated branch instantiates ``psc_clock_gate`` with its own enable, forced on by ``rst``, and ``scan_en`` on the test enable.
The request intake, the credit counters, the gate enables and ``config`` stay on the free-running clock.

Internal interfaces
-------------------

All signals below are on ``clk``.

.. list-table:: Lookup to aligner
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - From
     - Meaning
   * - ``pair_valid``
     - lookup
     - The aligner register holds a word pair of the current bind
   * - ``pair_data[255:0]``
     - lookup
     - Words 2k (bits 127:0) and 2k+1 (bits 255:128) of the block
   * - ``pair_index[2:0]``
     - lookup
     - k
   * - ``pair_empty``
     - lookup
     - The bind completes with no writes (error fill); ``pair_index`` is 0
   * - ``pair_take``
     - aligner
     - The aligner takes the pair at this edge; only while ``pair_valid``
   * - ``bind_end``
     - aligner
     - With ``pair_take``: the bind reads no further pair. Asserted on pair 7, on an empty pair, and on the first pair taken after the end of the records was found

``pair_take`` and ``bind_end`` depend on flops of the aligner and expander, ``pair_index``, ``pair_empty`` and ``store_ready``, never on ``pair_data``.
After a take without ``bind_end`` the lookup presents pair k+1 of the same bind.
After a take with ``bind_end`` it releases the bind's way and presents pair 0 of the next bind.
Pairs arrive no faster than one a cycle, and the aligner consumes at most ``LANES`` dwords a cycle, so pair k+1 is read while pair k is held.

.. list-table:: Expander to image store
   :header-rows: 1
   :widths: 34 8 58

   * - Signal
     - From
     - Meaning
   * - ``lane_valid[LANES-1:0]``
     - expander
     - Lane l holds a register write (the E5 register)
   * - ``lane_unit[3*LANES-1:0]``
     - expander
     - Unit of lane l in bits 3l+2:3l
   * - ``lane_offset[12*LANES-1:0]``
     - expander
     - Offset of lane l
   * - ``lane_value[32*LANES-1:0]``
     - expander
     - Value of lane l
   * - ``store_ready``
     - image store
     - The image store takes the lane register at this edge; while low the expander holds it

Lanes are in block order, lane 0 first.
``store_ready`` depends only on flops.

.. list-table:: Configuration, events and status
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From
     - Meaning
   * - ``cfg_enable``
     - config
     - CONTROL bit 0
   * - ``cfg_prefetch_enable``
     - config
     - CONTROL bit 1
   * - ``cfg_arcache[3:0]``, ``cfg_arprot[2:0]``
     - config
     - AXI_ATTR
   * - ``cfg_credit_limit[31:0]``
     - config
     - CREDIT_HIGH and CREDIT_LOW, unit u in bits 4u+3:4u
   * - ``event_bind``, ``event_prefetch``, ``event_invalidate``, ``event_stall``
     - req
     - One-cycle pulses for the counters
   * - ``event_hit``, ``event_miss``
     - lookup
     - One pulse per bind lookup that hits or misses
   * - ``event_error``
     - miss
     - One pulse per error fill
   * - ``front_busy``, ``back_busy``, ``store_busy``
     - req to miss, aligner and expander, image store and drain
     - Work in flight; ``store_busy`` includes outstanding credits. ``cmd_busy`` is their registered OR

Hit pipeline
------------

A hit takes six cycles from the edge that accepts the handle (E0) to the edge at which its first write enters an image store macro or its write queue (E6).
The limit is seven.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered
   * - E0
     - Handle in the request register
   * - E1
     - Lookup register after the scoreboard check, in order
   * - E2
     - The four tag macros and all eight data banks sample the set and pair 0
   * - E3
     - Tag compare and 4:1 way select land pair 0 in the aligner register
   * - E4
     - Record window and header in the aligner
   * - E5
     - Lane writes in the expander's lane register
   * - E6
     - Image store macros or their write queues take the writes

After pair 0 the bind reads only its own way's two banks, one pair a cycle.
The lookup of the next bind overlaps the last pair of the current one, so back-to-back hits of full blocks leave no bubble in the expander.
A tag probe at acceptance starts the fetch of a miss early, without holding anything.
