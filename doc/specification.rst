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
The synchronizer output is the synchronous reset of the flops of its domain and also gates every valid and ready of the domain.
The flops of the ring crossing are the exception: the synchronizers between the domains, the ring side's held address, direction and write data, and the core side's read value have no reset, so that an access crossing at a reset of either side is answered or discarded cleanly.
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
     - eight register file macros, a write queue in front of each, per-unit rings over the two halves, write mapping
   * - ``drain``
     - eight unit engines, read arbitration, credit counters, unit bus output registers
   * - ``ring``, ``config``
     - ring node on ``ring_clk``, registers and counters on ``clk``, request and acknowledge crossing

Each unit takes the free-running ``clk``, the synchronized reset ``rst`` (active high) and ``scan_en``.
A unit with a gated branch instantiates ``psc_clock_gate`` with its own enable, forced on by ``rst``, and ``scan_en`` on the test enable.
The request intake, the credit counters, the gate enables, the configuration registers and the ring handshake stay on the free-running clock.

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

``pair_take`` and ``bind_end`` depend on flops of the aligner and expander, ``pair_valid``, ``pair_index``, ``pair_empty`` and ``store_ready``, never on ``pair_data``.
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
     - Work in flight; ``store_busy`` includes outstanding credits. ``cmd_busy`` is their registered OR. From release 1.6 the lookup's part includes its allocation register

Hit pipeline
------------

A hit takes seven cycles from the edge that accepts the handle (E0) to the edge at which its first write is sampled at an image store macro's write pins (E7).
The limit is seven.
The plan had a spare stage, which the image store's intake register took so that ``store_ready`` comes from flops.
The stage is made up at the queue, because a write whose queue is empty goes straight into its macro at the edge at which the queue would have taken it.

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
     - The image store's intake register takes the lane register
   * - E7
     - The first write of each empty queue is written into its macro, and the other writes enter their queues

After pair 0 the bind reads only its own way's two banks, one pair a cycle.
The lookup of the next bind overlaps the last pair of the current one, so back-to-back hits of full blocks leave no bubble in the expander.
A tag probe at acceptance starts the fetch of a miss early, without holding anything.

Cache protocol
--------------

The interface document gives the outcomes that you see.
This section gives the mechanism behind them.

Tag port.
The four tag macros are read together, once a cycle.
The in-order lookup comes first, then an install's tag write, then the query register, which holds one probe or invalidate at a time.
The query register is loaded in the order invalidate taking effect, prefetch probe, bind probe, and a probe already in it is read before a newer one.
An allocation made by one compare counts as a matching entry for the next, so two probes of one handle never both fetch it.
A prefetch keeps ``cmd_pref_ready`` low until it is loaded into the query register, so at most one prefetch is accepted every two cycles while the prefetch enable is on.

Acceptance probe.
When a bind or prefetch is accepted, its handle probes the valid bits, the tags and the miss entries.
A probe that finds no copy and no entry that it may join takes a free entry and starts the fetch at once, without holding a way.
No probe takes the last free entry, a bind's no more than a prefetch's, so the in-order lookup always finds an entry when it needs one.
A bind held by an invalidate of its handle does not probe.
A probe may join a marked entry only if its bind is older than the invalidate that marked it.
A prefetch is dropped when it hits, matches an entry, finds the prefetch enable off, or would take the last free entry, and in release 1.5 also when an invalidate of its handle overtakes it (see Invalidates).

In-order lookup.
Binds are looked up in acceptance order, one at a time, at E1 and E2.
A bind held by an invalidate of its handle is not looked up until the invalidate has taken effect.
A hit holds its way.
A miss first joins an in-flight entry of its handle that is unmarked, or marked by an invalidate younger than the bind, and waits for its fill.
It takes a new entry only when there is none that it may join.
An entry marked by an older invalidate has no waiter by then, because that invalidate has taken effect, so its fill is discarded, and a handle is never valid in two ways of a set.
When that fill is installed while the bind is next, the install holds the way for it and the bind is looked up again and hits.

Holds.
At most two binds hold ways: the bind reading and the bind looked up next.
Each bind holds one way until the aligner takes its last pair with ``bind_end``.
A four-way set therefore always has two unheld ways to install into.
The banks are per way, so an install into the reading bind's way, in another set, waits until that bind's reads are done.

Installs.
A complete fill without error is installed into a way of its set.
The victim is an invalid unheld way if there is one, and otherwise the tree pseudo-LRU choice among the unheld ways.
The install copies the 16 beats from the fill buffer into the way's two banks, one word a cycle, and then writes the tag and sets the valid bit in a cycle of their own.
Each tag macro and bank has one port.
An install begins outside a lookup's compare cycle and the cycle after a hit.
Its beat writes wait while a lookup may read the banks, and while the bind reading still has pairs to read from the install's way.
Its tag write waits only while the next bind is ready to read the tags.
It goes on in every other cycle, idle cycles and cycles with a bind waiting for its fill included.
The victim's valid bit is cleared when the install begins, in the cycle the victim is chosen, so no lookup or probe hits a way while it is being copied.

Invalidates.
The scoreboard holds an invalidate with the set of older binds of its handle that have not yet read.
When that set is empty the invalidate clears the handle's valid bit and releases the younger binds of that handle.
At acceptance it marks every miss entry in flight for its handle.
A request accepted before the invalidate can still take an entry after that mark, from the request register, the query register, the compare or the registered allocation.
So a prefetch of the handle that is in the request register, the query register or the compare when the mark is made is dropped there, and an entry is marked as it is taken when it is taken at the mark's edge, or later for a bind older than a held invalidate of its handle, with the binds older than the invalidate as its joiners.
Releases 1.0 to 1.4 leave those entries unmarked, so they can install the fill of a prefetch accepted before the invalidate.
A marked fill is installed only if a bind older than the invalidate waits for it, and is otherwise discarded.
A marked fill already being installed with no such waiter is stopped before its tag is written, and its valid bit stays clear.

Same-edge hazards.
The pipeline protocol model found five hazards of one edge, and these rules close them.
A miss entry that ends, by an install's tag write, a discard or an error, spends the next cycle in a retire state and is free one edge later.
A retiring entry is neither matched nor joined, and it is not free.
A bind whose lookup joined the entry at the edge at which it ended sees it retire, and is looked up again or, after an error, presented as an empty pair.
A link that a probe made at that edge takes the entry's outcome as it arrives.
So an install may write its tag, and an entry may end, in a cycle in which a lookup or a bind's probe compares tags.
No install begins in a lookup's compare cycle.
An install checks its entry's mark again when it writes the tag, because an invalidate may mark it after the install began.
The protocol models document lists each case with its trace, and the pipeline model checks these rules.

Errors.
A fill with an error beat is never installed.
Every bind linked to it, at its probe or at its lookup, is presented to the aligner as an empty pair (``pair_empty``) and completes with no writes.
A later bind of that handle fetches again.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Role
     - Macro
     - Count
     - Organization
   * - Tag array
     - ``fakeram_32x46``
     - 4
     - one per way, word = set; bits 34:0 tag, bits 45:35 written zero; the 128 valid bits are flops
   * - Data banks
     - ``fakeram_256x128``
     - 8
     - bank (way v, parity p); word w of set s in bank (v, w mod 2) at row 8s + w div 2
   * - Fill buffer
     - ``fakeregfile_64x64``
     - 2
     - four slots of 16 rows, beat b of slot k at row 16k + b, low 64 bits in macro 0
   * - Image store
     - ``fakeregfile_64x64``
     - 8
     - two halves; the k-th write of unit u in half h in macro (k + u) mod 8 at row 32h + 4u + k div 8

The macros have a typical view only.
Every timing figure through them is an estimate, and they carry a 10% derate.
Their behavioural models are written from the pins of their LEF and Liberty views, because the kit's register file model has other ports.

Image store and drain
---------------------

The image store keeps the two halves of the plan, but each unit hands its writes over one at a time instead of swapping whole halves.
Unit u owns a ring of 64 positions, 32 in each half.
Its k-th write in half h, position p = 32h + k, goes to macro (p + u) mod 8 at row 32h + 4u + k div 8.
The writes of one cycle to one unit land in distinct macros.
Writes of two units can meet in one macro, so each macro has a write queue of max(4, ``LANES``) entries.
The drain's engine u reads its next write as soon as that write has left its queue, one a cycle while it holds a credit, and a per-macro arbiter settles collisions.
The expander stalls only when a queue that it needs is full or a unit's ring is full.
A unit reaches one macro at most once in eight writes and a queue writes its macro in every cycle in which it holds a write, so at six lanes no queue of six entries can fill, as the write queue search of the protocol models document shows, and only a full ring stalls the expander.

The arbiter grants each macro to the engine that read at the last edge, and among the others to the lowest unit.
Engines that read at the last edge all step to their next macro, so they never meet, and an engine that keeps reading drives its unit bus in every cycle.
An engine that starts waits until no such engine takes its macro, at most seven cycles.
An engine stops reading when its write waits for a credit, which never happens under the rate's condition, and when its next write is not yet readable in its macro, which happens only when the unit has caught up with its writes.
A unit therefore loses bus cycles only after it has caught up, and each loss adds to a backlog that the unit then keeps reading from, without stopping, while its 64-position ring holds it.
Releases 1.0 to 1.4 grant the lowest unit, so a unit whose bus must be busy in nearly every cycle loses reads that it never makes up, and they miss the rate for full blocks that load one unit heavily.

The whole-half swap of the plan was built and measured first.
It waits for the slowest unit while the other units' writes pile up in the fill half, and it missed the rate of ceil(64 / ``LANES``) cycles per bind.

.. list-table:: Cycles per block, 1000 blocks, credits returned after one cycle (own smoke test of the image store and drain)
   :header-rows: 1

   * - ``LANES``
     - Target
     - Whole-half swap
     - Per-unit ring
   * - 2
     - 32
     - 32.26 to 33.56
     - 32.000
   * - 3
     - 22
     - 22.09 to 23.06
     - 22.000
   * - 4
     - 16
     - 16.000 to 16.035
     - 16.000
   * - 5
     - 13
     - 13.00 to 13.45
     - 13.000
   * - 6
     - 11
     - 11.00 to 11.09
     - 11.000

The intake registers two lane cycles, so ``store_ready`` comes straight from flops, and the queue and ring check is made at the intake's front entry.
When the front entry moves, a queue that holds nothing writes the first of its lanes straight into the macro at that edge, and takes the others into its slots behind it.
A queue that holds writes sends its head to the macro every cycle, so the macro sees one write a cycle either way.
``unit_valid`` rises at the fourth edge after the edge that takes its lane cycle, E10 for the first write of a hit, and the unit takes the write at the next edge.
The credit counters run on the free-running clock and count the writes sent.
With a credit limit of N, a unit keeps its bus busy every cycle only if it returns each credit within N - 2 cycles.

Register ring crossing
----------------------

The ring node and the registers exchange an access by a four-phase request and acknowledge handshake through two-flop synchronizers.
Address, data and direction are held stable in ring-side flops while the request is high, and the read value in a core-side flop while the acknowledge is high.
A read's request rises at the ring edge that registers its header, and its value is used by the ring edge that registers the data word, four ring cycles later.
The request needs at most three core cycles to cross and be served, and the acknowledge at most two ring cycles, so the value is ready by the third ring edge.
A write's request rises with its data word, and the handshake is complete up to five ring cycles later, so five idle words suffice and six keep one ring cycle of margin.
This holds while the request and acknowledge wires reach their first synchronizer stage within 450 ps, which the constraints bound.
A request that reaches the core while it is in reset, or within three core cycles after, is answered on a second response line, ``config_discard``, and has no effect.
The answer comes only once the core has left reset, so the ring side stays busy for up to six ring cycles after the core reset ends.
A short core reset can fall between two ring edges, so the ring side cannot be relied on to see it.
The counters are on a gated branch of their own, enabled by any event, a pending access or the reset, and the registers and the handshake stay on the free-running clock.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Derivation
   * - Hit latency
     - E0 to E7 is seven cycles to the macro's write pins against a limit of seven, with no stage spare.
   * - Throughput
     - ceil(64 / ``LANES``) cycles per bind: 16 at four lanes, with ``bind_cycles`` times ``LANES`` = 64.
   * - Tag-to-aligner cycle
     - 937 ps less 30 ps of uncertainty leaves 907 ps. The macro access is 218 ps, 240 ps with the 10% derate, so compare, valid, 4:1 select, wire across the bank row and the aligner flop's setup share about 660 ps. The 5% derate on that logic and any skew between the macros' clock pins and the aligner flops come out of it, leaving about 560 to 590 ps.
   * - Command ports
     - 375 ps outside leaves 532 ps for the request register's input logic and for the ready output path, which includes the reset gate driven from the synchronizer's second flop.
   * - AXI ports
     - 515 ps outside leaves 392 ps, so the AXI inputs go straight into flops, and ``axi_arvalid`` and ``axi_rready`` pass only the reset gate.
   * - Unit ports
     - 470 ps on outputs and 420 ps on credits, so both are registered at the port.
   * - Ring ports
     - 1.8 ns of the 4 ns ring period outside, so the node registers every word.
   * - Scoreboard
     - Eight binds cover the hit latency plus the time of one block, so back-to-back hits never stop for lack of entries. A miss of the oldest bind stops the in-order lookup for the fabric's latency, and ``cmd_bind_ready`` falls once seven more binds are accepted behind it.
   * - Miss entries
     - Four, one per AXI ID and fill buffer slot.
   * - Reset
     - Two edges to assert and two to release, and at least four cycles asserted.
   * - Ring gap
     - Six idle words between a data word and the next header.

1.2 GHz grade
~~~~~~~~~~~~~

Release 1.3 is release 1.2's function at a core clock of 833 ps, the faster grade of the engine, whose front end runs at a sixth of the 7.2 Gb/s pin rate of its HBM3.
Its limits are the specification's limits for that grade: release 1.0's, with the core clock at 833 ps in functional mode, the outside port delays kept at their values in ns, and a die of at most 31,100 um2.
The ring clock, scan shift at 200 MHz, the uncertainties, drivers and loads, the static drop, the top routing layer, the macros' power and the throughput goals are unchanged.
Release 1.3 is synthesized and laid out anew from release 1.2's RTL in release 1.1's outline, with release 1.1's pins on the same edges in the same order. Its settings are in ``flow/fast/config.mk``, and its constraints are ``constraints/psc_fast_func.sdc`` and ``constraints/psc_fast_shift.sdc``, release 1.0's with the core period, the scan port delays and the crossing bounds at 833 ps.

Release 1.2's routed layout, timed at 833 ps with its extracted parasitics at SS and the 5% derates (run R20), misses setup by 59.0 ps at worst, on 2,875 endpoints with a total of -61.5 ns; shift mode passes with 317.3 ps to spare.
No class misses by more than 60 ps, 7% of the period, and every failing path is logic that was synthesized for 937 ps with 7.7% SLVT cells, of which the routed layout kept 2.1%.

.. list-table:: Budgets of the 1.2 GHz grade beside release 1.0's
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.0, 937 ps
     - Release 1.3, 833 ps
   * - Core cycle less setup uncertainty
     - 907 ps
     - 803 ps
   * - Tag-to-aligner cycle
     - 667 ps after the macro's 240 ps of derated access for compare, valid, 4:1 select, the wire across the bank row and the aligner flop's setup; about 560 to 590 ps once the 5% derate on that logic and the skew between the macros' clock pins and the aligner flops are taken out
     - 563 ps after the same 240 ps; about 460 to 500 ps once the derate (about 25 ps) and the skew are taken out. Release 1.2's layout used 530 ps from the tag's read data to the aligner's D pin, and misses by 6.5 ps on that path, while its worst path into the aligner register starts at a miss entry's state flop and runs through 17 cells of the hit select, 44.1 ps short (run R20)
   * - Command ports (375 ps outside)
     - 532 ps for the request register's input logic and the ready outputs
     - 428 ps with ideal clocks, 398 ps on an output and 384 ps less the flop's setup on an input at SS with the derates; release 1.2's input logic to ``u_req`` took 415 ps, 124 ps of it in four hold delay cells, and misses by 46.5 ps
   * - AXI ports (515 ps outside)
     - 392 ps: inputs straight into flops, ``axi_arvalid`` and ``axi_rready`` through the reset gate only
     - 288 ps with ideal clocks, 258 ps on an output at SS with the derates; release 1.2's ``axi_rready`` path took 273 ps from the clock pin, 76 ps of it in two hold delay cells, and misses by 14.4 ps
   * - Unit ports (470 ps out, 420 ps in)
     - 437 ps on outputs and 487 ps on credits, both registered at the port
     - 333 ps on outputs and 383 ps on credits with ideal clocks, 308 ps and 343 ps less the flop's setup at SS with the derates; release 1.2's credit counter logic misses by 42.3 ps and ``unit_valid`` by 4.2 ps
   * - Ring ports (1.8 ns of the 4 ns ring period)
     - 2.08 ns
     - unchanged
   * - Scan ports in functional mode (a fifth of the period)
     - 187.4 ps outside
     - 166.6 ps outside, which leaves 588 ps on an output at SS with the derates
   * - Crossings between the core and ring clocks
     - one core period, 937 ps; 450 ps into the first stage of the handshake synchronizers
     - one core period, 833 ps; 450 ps into the first stage, as the ring crossing's gap argument needs
   * - SLVT cells
     - at most 25% of the cells
     - at most 25%, about 15,000 of some 61,000 cells. Synthesis for 833 ps takes 15.6% of its 47,027 cells at its default effort and 8.6% of 46,470 at high effort. Placement repair raises the share and the repair after the tree gives spare slack back as LVT cells (release 1.1 went from 19.0% to 2.0% there), so the share is judged after global-route repair and in the final layout
   * - Clock tree
     - at most 80 ps of skew over flops and SRAM pins and 350 ps of insertion delay at the clock pin
     - the same bounds; release 1.2 has 49.3 ps and 276.6 ps at SS. The 5% derates on a 250 ps tree cost about 25 ps of every register path less the shared trunk, so the tree is kept no longer than release 1.1's
   * - Standard-cell power and static drop
     - 30.4 mW sustained and 0.99 mW idle at TT (release 1.2); 1.90% drop on VDD
     - about 34 mW sustained and 1.1 mW idle at 1.2 GHz, the same ratio of 3.3% against 15%; the macros' stated power stays, so the drop rises by about the cells' share of 12.5%, plus the leakage of the added SLVT and larger cells, to about 2.2% against 3%. Run R22 read 35.1 mW, 1.22 mW (3.47%) and 2.11%
   * - Hold
     - 8.7 ps at FF handed over
     - 8.7 ps at FF kept. Hold does not depend on the period, but it does depend on the cells: a scan link is a bare wire from QN to SI, so a flop swapped to SLVT takes its margin off (review row F-3), and the ECO repairs every endpoint to 11 ps at FF

Setup closure has three means, taken in this order: synthesis for 833 ps, which rebuilds every class's logic with SLVT cells where they pay; the flow's timing repair at every stage, with SLVT and larger cells; and the ECO on the routed database.
The port budgets of the table hold for ideal clocks, and the figures at SS with the derates are the ones that the layout meets: a register at the mean clock arrival loses about 30 ps on an output to the derate on the reference register's early arrival and its own late one, and about 42 ps on an input, which gets no pessimism credit. Synthesis sees the ideal budgets, because before the tree the port delays count from the ideal clock, so the repair after the tree closes the rest.
Every port keeps a minimum delay of 0 ps from the mean clock arrival, so hold repair puts delay on an input whose register is clocked after the mean. In release 1.2 most of that delay was more than hold needed: ``cmd_inv_valid`` kept 113 ps of hold slack at FF behind 124 ps of delay cells (review row F-9).
A class is changed in the RTL only if layout cannot close it, with the report that shows it; the hit latency of seven cycles leaves no stage to add on the tag-to-aligner cycle.

The layout plan of release 1.3:

1. Synthesis of release 1.2's patched RTL for 833 ps from the grade's constraints, LVT with SLVT, at synthesis's default effort; its higher effort is placed once beside it, and the better placement stands.
2. Release 1.1's outline, core, pin places, macro places, keep-outs, power grid, placement density and scan stitching. The new netlist's utilization of the core is that of its synthesis, about 68%.
3. Release 1.1's clock tree: root at the middle of the north edge, trunk on M5 and M6, clock gates moved under the root, the SRAM pins on the register tree, 40 ps of skew and 60 ps of slew as the tree builder's bounds.
4. Repair after the tree and on global routes with the port budgets following the tree, SLVT and larger cells allowed, the HB delay cells for hold only, and 10 ps of hold in hand before routing.
5. The ECO on the routed database repairs hold at FF to 11 ps and setup at SS to 15 ps on extracted wires, so that sign-off keeps 8.7 ps of hold and about 24 ps of setup without spending SLVT cells that the cap cannot spare.
6. Each attempt is judged at placement and global route against run R20's classes. A class that repair leaves failing is mended at its cause in the layout: a register's clock arrival, a cell's place or a wire's layer. The RTL changes only where the report shows that layout cannot close a class.

Synthesis at its default effort and at high effort both closed every class in layout, the image store's included, so the RTL is release 1.2's (run R21).
The default effort's layout needed 24.3% SLVT cells, against 19.8% from high effort, whose smaller netlist also gave a shorter clock tree, so high effort stands.
Sign-off reads +29.4 ps of setup at SS and +12.5 ps of hold at FF, with a clock latency of 212.8 ps on average at SS, 37.5 ps under release 1.2's (run R22).

Floorplan
---------

The outline is a 2:1 rectangle, sized at the RTL freeze from the synthesized area at 53% utilization, cells and macros over the core.
The die is 277.668 x 140.130 um (38,909.6 um2) and the core 274.860 x 137.430 um, 1.404 um in from the east and west edges and 1.350 um from the north and south edges.
Both are fixed in the flow's floorplan settings, so a later change of the RTL moves the utilization and leaves the outline as it is.

.. code-block:: text

                 north: axi_* over the fill buffer, clk in the middle
   +--------+-----------+----------------------------------+-------------+
   | req,   | fill      | tags (4), compare, aligner,      | image store |
   | score- | buffer,   | expander                         | two columns |
   | board, | miss      +----------------------------------+ of four,    |
   | ring,  | E0 ch E1 | E2 ch E3 | O0 ch O1 | O2 ch O3     | pins facing |
   | config | data banks along the south edge, 84 um tall   | a channel;  |
   +--------+-----------------------------------------------+ drain      |
   west: cmd_*, rst_n in the middle; ring_*, scan_* south-west   east: unit_*

The data banks stand along the south edge, even banks of ways 0 to 3 and then odd banks, paired so that the pin edges of a pair face a shared channel, where the first level of the way select sits.
They are flipped to bring their read pins, which lie in the lower 37 um of the left edge in R0, to the top next to the aligner register.
The four tag macros sit together at the centre above the banks, beside the compare logic.
The fill buffer sits west of the tags under the AXI pins, and the image store stands in two columns of four on the east edge, next to the unit bus pins.
Every macro has a halo of 2.16 um, and soft blockages of 3.24 um cover the mouths of the bank channels while leaving the mux rows inside them open.
``flow/macros.tcl`` finds each macro by its master and role and places it on the placement grid in R0, MX, MY or R180.

Pins are placed by interface: the command channels and ``rst_n`` in the middle of the west edge, the ring and scan ports in its south-west part, the AXI ports on the north edge over the fill buffer, ``clk`` at the middle of the north edge and the unit buses on the east edge.

Compact outline
~~~~~~~~~~~~~~~

Release 1.1 lays out release 1.0's netlist again in a 2:1 outline of at most 31,100 um2, 80% of release 1.0's die.
The RTL, the synthesized netlist, the constraints, the ports and the order of the pins along each edge are those of release 1.0, and its settings are in ``flow/compact/config.mk``.
The die is 248.940 x 124.470 um (30,985.6 um2), with the core 246.132 x 121.770 um inside release 1.0's margins, so the synthesized netlist fills 67.6% of the core.
The bank row keeps its height of 84 um, so every saving comes from the band north of the banks and from the widths around them.
The macro halos of 2.16 um, the soft blockages over the channel mouths, the power grid and its pitches, the clock root at the middle of the north edge with the clock gates moved under it, and the order of the macros are those of release 1.0.

.. list-table:: Main sizes, in um
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Release 1.0
     - Release 1.1
   * - Die
     - 277.668 x 140.130
     - 248.940 x 124.470
   * - Band north of the banks
     - 53.43
     - 37.77
   * - West region beside the banks
     - 26.46
     - 5.94
   * - Bank channels
     - 17.98
     - 11.93
   * - Gap from the banks to the image store
     - 12
     - 16
   * - Image store channel
     - 14
     - 26
   * - Fill buffer channel
     - 14
     - 14
   * - Gap between stacked macros
     - 0.54
     - 2.70

The sizes follow from three observations on release 1.0 (runs R09 and R11).
The west region held almost no cells, because the command logic sits in the band around the fill buffer, and its wires to the ``cmd_*`` pins can cross bank E0 on M5 and M7.
A bank channel carries about 400 vertical wires (128 way-select outputs, 128 write data and the address and controls), and 11.9 um gives about 330 M3, 240 M5 and 180 M7 tracks, so its mux rows stay beside the read pins with the halos left clear.
The image store and the drain are 4,609 um2 of release 1.0's 7,879 um2 of placed standard cells, and their write queues spread west over the odd banks, where their wires overflowed M6, the only horizontal layer over a bank (run R11).
Release 1.1 therefore gives the room to the east, where the image store channel and the gap in front of it offer about 3,600 um2 of placeable area. In the trial placement of this floorplan (run R13, trial D) they held 1,590 um2 of the image store's and the drain's cells, against 601 um2 in release 1.0.

A stack of four image store macros blocks M1 to M4 over 114 um in release 1.0 and 120.3 um in release 1.1, so every wire between the queues west of the image store and the east column's pins, and every unit bus wire from the drain to the east edge, crosses a column on M6.
The gaps of 2.7 um between stacked macros, inside their halos, open M2 and M4 across both columns three times, and the four image store macros of a column still fit the core height (4 x 28 um and 3 gaps of 2.78 um, since each macro stands on a whole row).
The lookup's read data from the odd banks of ways 2 and 3 still cross the abutting odd banks of ways 1 and 2 on M6, as in release 1.0, because the way select sits in the channel of ways 0 and 1.

The pins keep release 1.0's edges and order.
``flow/compact/pins.txt``, generated by ``scripts/pin_list.py`` from release 1.0's final DEF, lists every pin by edge in order, and ``flow/compact/pins.tcl`` places each on its edge at release 1.0's share of the edge height (west and east) or at its scaled offset from the fill buffer's middle (AXI), on a routing track at least two tracks from the last.
``clk`` stays at the middle of the north edge.
The floorplan check runs on the compact layout with its own utilization of 67.6%.

Clock tree
----------

The tree is built from ``clk`` at the middle of the north edge, with the trunk on M5 and M6, so the longest branch stays near 200 um (DR-14).
The clock gates, one for each unit's gated branch and each macro group, are moved under the clock pin before the tree is built, so that an idle block clocks only the request intake, the credit counters, the gate enables, the registers and the ring handshake.
The image store's sixteen macro clock pins share gated nets with flops; they are taken off the tree before it is built and then each gets its own leaf buffer beside the macro, fed from the branch of the nearest flops.
The banks, tags and fill buffer have gates that drive only macros, and their branches are balanced against the register tree.
After the tree the constraints are read again with the tree built, so the port budgets follow it, and setup, hold and slew are repaired, with the HB delay cells allowed for hold only.

The targets are 80 ps of skew across flops and the 32 SRAM clock pins, at most 350 ps of insertion delay at the clock pin, and hold buffers under 10% of the cell area.

The compact outline keeps the same tree, with its root at the middle of the north edge at x 124.47 um.
The die is about 10% smaller in each direction, so the longest branch is shorter by up to about 25 um of wire.
The flow's figures do not promise a shorter tree, though: in trial D (run R13) the tree at global route reached 255.1 to 298.6 ps at SS, against 240.7 to 310.8 ps in release 1.0 at the same stage, and the final figures of the compact layout are those of its sign-off run.
An output port loses whatever the latest register's clock arrival gains, because its budget counts from the clock port.
The compact layout's ECO repairs hold at FF to 11 ps rather than 3 ps, and setup at SS to 45 ps, so that it keeps release 1.0's hold slack of 8.7 ps and setup slack of 49.9 ps at sign-off (run R14).

Power grid
----------

M1 and M2 follow the rails, M5 and M6 straps join them to a mesh on M8 and M9, and the M5 straps cross every macro and reach its M4 supply pins through a macro grid.
Signals route on M2 to M7, with pin access on M1.
The via stacks from M5 to M8 use seven rows of cuts, which keeps their M6 pads under the layer's maximum width.
The static drop is held within 3% per rail with 2.0 mW per data bank, 0.6 mW per 64x64 macro and 0.4 mW per tag macro added to the cells' power.

The compact outline keeps the same grid and pitches.
The same power over 80% of the area raises the mean current density by a factor of 1.26, and the standard cells alone become 1.6 times denser in the free core (review row C-1).
The sign-off IR check read the first routed compact layout before the grid was frozen: 1.90% on VDD and 1.79% on VSS, against 1.90% and 2.12% in release 1.0, with the mean drop on VDD up from 1.43 to 2.60 mV (run R14).
In both layouts the worst points lie at the tag macros' supply pins (x 89.1 um in the compact layout, 121.7 um in release 1.0), where the macros' stated power, not the cells, sets the drop, so the grid stays as it is.
If a later change reads more, the M5 straps' pitch can be halved over the band north of the banks.

Test
----

Every flop but the four reset synchronizer flops is replaced by a scan flop after the floorplan, and eight chains are stitched by location after the first global placement.
Chains 0 to 6 hold the ``clk`` flops and chain 7 the ring node's flops, and no chain ends on a synchronizer's first stage.
ASAP7's scan flop has only an inverted output, so each stage inverts, and a chain of odd length gets an inverter before its output.
``scan_en`` drives the clock gates' test enables and has a buffer tree of its own.
In the ``shift`` mode both clocks run at 5 ns with ``scan_en`` held at 1.

RTL freeze
----------

The RTL was frozen at commit 66c2e97, after the first whole sign-off run on the routed layout called for no RTL change.
A later change of the RTL needs a reason from a report, a review or a failing test, and names it in its commit.
The write bypass of the image store queues (review finding L-1) was such a change, and the RTL was frozen again at commit 1c8d1b0, after the testbench, coverage and mutant check passed on it.

Status registers ECO
--------------------

Release 1.2 adds the read-only registers STATUS (0x04) and CREDIT_WAIT (0x05) as a functional ECO on release 1.1's routed database.
Release 1.1's RTL, testbench and scripts stay as they are.
The RTL change is ``eco/status_rtl.patch`` and the test change ``eco/status_tb.patch``, and make applies both to copies in ``build/status``, which synthesis, the bench and the sign-off configuration ``psc-status`` read.

Every field comes from state that release 1.1 already holds, so the change adds no register, no scan flop and no clock sink.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Field
     - Source in the layout
     - Where it sits in release 1.1
   * - Binds in flight
     - The scoreboard's four count flops (``u_scoreboard.count_q``)
     - West of the fill buffer, near x 27 um, y 68 um
   * - Invalidates held
     - The two held flags (``u_scoreboard.held_valid_q``), as their sum
     - Near x 15 um, y 88 um
   * - Miss entries busy
     - The twelve state flops of the four entries (``u_miss.entry_state_q``), each entry busy when its state is not free, counted
     - Near x 28 to 35 um, y 81 to 91 um
   * - CREDIT_WAIT
     - The next state of the drain's eight held flags (``u_drain.held_valid``), that is, a write pending and no credit, taken at each flag's D pin
     - East, near x 180 to 189 um, y 92 to 119 um
   * - Register select
     - The ring node's address and write flops and the core's request, acknowledge, discard and stale flops
     - Near x 61 to 73 um, y 95 to 108 um
   * - Read data
     - The sixteen read data flops (``u_config.read_data_q``)
     - Near x 58 to 65 um, y 103 to 112 um

The ECO puts new logic in front of the read data flops and replaces no cell.
The read data flop of bit i takes the value of release 1.1 ORed with the STATUS field bit when the core takes a read of 0x04, and with the CREDIT_WAIT bit when it takes a read of 0x05, in one AO221 cell for bits 0 to 7 and one AO21 for bit 8.
Release 1.1 reads zero at both addresses, so the OR gives the new value there and leaves every other address as it was.
The select decodes the ring address flops and the take condition of a read in seven cells beside the read data flops.
ASAP7's scan flops have only an inverted output, so the count flops feed the new logic through inverters, which sit beside them and also keep the long new wires off release 1.1's nets.
The miss entry count is a four-input adder of about a dozen cells beside the entry flops, and the held flags' sum is one XOR and one NOR cell.
The eight CREDIT_WAIT taps get a buffer each beside the drain's held flags, so release 1.1's D nets carry one short extra load.
The held flags' next state is zero during a core reset, where the core discards every read, so the register shows the definition of the interface in every read that it returns.

The new logic is about 45 cells, placed in free sites next to the cells it serves, with every cell of release 1.1 fixed.
Release 1.1 fills 67.6% of its core, and the west band around the configuration registers and the drain's band in the east both keep free sites within a few micrometres of the sources.
The longest new wires run from the drain to the read data flops, about 125 um west and up to 15 um north or south, and from the scoreboard, about 35 um east and 40 um north.

The new paths end at the read data flops and start either at flops of the core clock or at the drain's held flag logic.
At SS the held flags' D pins see their data about 600 to 690 ps after the clock edge at the port, and the read data flops require it by about 1,125 ps on the same scale, so the 125 um of buffered wire and one AO221 cell must take less than about 380 ps, with release 1.0's 49.9 ps of margin kept.
The paths from the ring address flops are crossings, bounded to one core period like every other path from the ring node.
Hold is not at risk on the new paths. The field paths run through at least two cells and tens of micrometres of wire, and the select paths, which stay within about 5 um, through four cells.

The ECO removes the fill, adds and places the new cells, repairs the new nets' slew and timing with release 1.1's cells and nets kept as they are, routes the new and changed nets incrementally, and fills again.
Only the new nets and the nets that gain a tap are routed again.
Sign-off of ``psc-status`` holds the ports, pin order, outline, placement and clock tree to release 1.1's final DEF and sets goals of at most 31,100 um2 of die, no moved cell, 8.7 ps of hold and 49.9 ps of setup.

Spare cells
-----------

Release 1.4 is release 1.3 with clusters of spare gates and flops in its free sites, so that a fix after the 1.2 GHz grade goes to masks can be made in the metal and via layers alone.
The function, the constraints and the limits are release 1.3's, no cell or connection of release 1.3 changes, and sign-off of ``psc-spare`` holds the ports, pin order, outline, placement and clock tree to release 1.3's final DEF.
The spare cells carry the prefix ``spare_`` and are in no RTL file. ``flow/spare/plan.txt`` gives their kinds, the cluster count and the reach bound, and ``handoff/psc-spare/spare_cells.txt`` lists every spare cell by cluster, unit and place.

Kinds
~~~~~

A small fix needs a register bit with its write enable and read-back select, a gating term on a valid, an inversion or a counter bit.
Each cluster holds the cells below, all of kinds that synthesis uses in release 1.3, so that a fix is built from cells whose timing and layout the design already has.

.. list-table::
   :header-rows: 1
   :widths: 12 28 8 52

   * - Kind
     - Cell
     - Count
     - Serves
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a register bit or counter bit, the design's own scan flop, with an inverted output only
   * - ``ao32``
     - ``AO32x1_ASAP7_75t_L``
     - 2
     - a write-enable hold, (enable and data) or (hold and state), as synthesis builds every enabled register
   * - ``ao222``
     - ``AO222x2_ASAP7_75t_L``
     - 1
     - a read-back select of up to three sources
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - gating terms on a valid or an enable
   * - ``and2``, ``or2``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
     - non-inverting terms, and a counter bit's carry
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - a counter bit's sum, or a conditional inversion
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - an inversion, also of a scan flop's inverted output, and a constant high from the tie net
   * - ``buf``, ``drive``
     - ``BUFx2_ASAP7_75t_L``, ``BUFx4f_ASAP7_75t_L``
     - 1 each
     - a repeater for a fix wire of more than 20 um, and a driver for a select of many loads
   * - ``delay``, ``hold``
     - ``HB1xp67_ASAP7_75t_L``, ``HB3xp67_ASAP7_75t_L``
     - 1 each
     - hold delay on a new path into a spare or existing flop, about 12 and 31 ps at FF
   * - ``nand2f``, ``invf``
     - ``NAND2x1_ASAP7_75t_SL``, ``INVx1_ASAP7_75t_SL``
     - 1 each
     - the faster gating term and inversion for the paths with the least slack
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - the low level on every input of the cluster's spares

The threshold voltage of a cell is drawn in the base layers, so no metal-only fix can swap it and the choice is fixed here.
The gates and flops are LVT, like most of release 1.3's logic, because a spare leaks from the day it is placed and most fixes land on paths with tens of ps to spare.
One NAND2 and one inverter in each cluster are SLVT, 3 to 9 ps faster at SS than their LVT twins on real nets (review row S-3), for a term on the tightest paths.

A fix can't build from these kinds a clock gate, an SLVT flop, or more than two register or counter bits in one cluster, and a constant high costs one of the inverters (review row S-12).
A fix that needs a gated clock takes the enable of an existing gate's branch.

Size and count
~~~~~~~~~~~~~~

A cluster is 20 spare cells and its tie cell, 2.42 um2 in all.
Release 1.3's standard cells cover 8,251.5 um2 (run R24), so 1% to 2% of that is 83 to 165 um2, or 34 to 68 clusters.
Release 1.4 has 48 clusters, 1,008 cells and 116.2 um2, which is 1.41% of release 1.3's cell area and is counted in the utilization like any other cell.
The number is set by reach: with 48 clusters every unit's logic lies within 23.2 um of a cluster's place, and 60 clusters, 25% more area, would take that only to 21.0 um, because the lookup's and the drain's logic is strung along the bank channels and the east edge (``scripts/plan_spares.py`` on release 1.3's final DEF).
The free sites are not the limit. After the fill is removed, release 1.3 leaves 259,528 free sites (about 3,780 um2), of which the spares take 3.1%.

Places
~~~~~~

Clusters sit among the logic of every unit along the data flow.
``scripts/plan_spares.py`` reads the placed logic cells of each unit from release 1.3's final DEF and seeds one cluster at the cell nearest the median of the request, scoreboard, aligner, miss, expander, configuration and ring node logic, and two at the k-medians of the lookup, the image store and the drain.
It then adds each further cluster at the logic cell that lies farthest from every cluster place so far, over all ten units and taken in order of place, until there are 48.
Each cluster is named by the unit with the most cells within 10 um of its place: the image store's intake and write queues take 22 clusters, the drain 6, the lookup and the tag-to-aligner logic 5, the aligner 4, the miss entries and fill 4, the scoreboard 4 (the request unit's seed among them), and the expander, the configuration registers and the ring node one each.

The insertion moves each place to the nearest free span within 20 um that has three times the cluster's area free within 3 um, and puts each spare cell at the free site nearest that point.
A site is free where no cell, no macro with its 2.16 um halo and no placement blockage covers it.
The soft blockages over the mouths of the bank channels count as covers, so the routing channels stay as release 1.3 has them.
The insertion fails if any cell of a cluster lies more than 10 um from the cluster's point, and in release 1.4 none lies more than 4.3 um from it (run R25).

Reach and delay
~~~~~~~~~~~~~~~

Reach is the farthest distance, centre to centre and Manhattan, from a standard cell of a unit to the nearest spare cell of each kind.
The bound is 30 um for every unit and kind, and release 1.4 reaches every unit within 26.9 um (run R25).
Most cells lie much nearer. On the first insertion the review measured the 95th percentile of each unit at 17 to 20 um.

A fix that puts one spare gate into an existing net at a distance r from the cluster lengthens that path by about 26 ps for the gate and 2.4 to 3.3 ps for each micrometre of r at SS with the 5% derate, because the old driver takes the wire out and the spare drives it back, and because both edges and the slower slew count (review row S-3).
An AND-type term built from a NAND2 needs the inverter as well, about 4 ps more.
The classes of release 1.3's routed layout at SS (run R24) give the slack that a fix can spend, and the distance within which one spare gate fits on the worst path of each class:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Class
     - Worst slack
     - One spare gate fits within
   * - Tag to aligner, from a register
     - 80.4 ps
     - about 19 um
   * - Tag macro to aligner
     - 81.4 ps
     - about 19 um
   * - Lookup
     - 56.2 ps
     - about 10 um
   * - Image store queues
     - 30.7 ps
     - about 2 um
   * - Image store into its macros, and the intake's read select
     - 24.7 ps
     - nowhere, a fix must replace a level of logic
   * - Drain
     - 41.6 ps
     - about 5 um
   * - Miss entries
     - 72.7 ps
     - about 16 um
   * - Expander
     - 75.9 ps
     - about 17 um
   * - Scoreboard
     - 90.4 ps
     - about 22 um
   * - Configuration registers
     - 104.4 ps
     - about 27 um
   * - Ring node on ``ring_clk``
     - more than 1,800 ps
     - at the bound

The worst slack is that of the worst path of the class, and most paths of every class keep far more.
On release 1.4's first insertion the review found, for example, 39.1 ps left on ``pair_data_q[95]`` with a NAND2 at 8.8 um, 37.7 ps on ``intake_full[0]`` at 10.7 um and 1,788 ps on the ring node's ``out_valid_q`` at 7.8 um.
A fix on the intake's read select (``intake_read``, which carries the worst path) or on the write select into the image store macros can't add a gate level, because even a gate beside it costs 26 ps. Such a fix must disconnect a cell of the old logic and use a spare that does its job and the fix together.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every input of a cluster's spares, the flops' D, SI, SE and CLK included, is on the cluster's tie net ``spare_cNN_low`` from its ``TIELOx1``, and every spare output is left open.
The spare flops are therefore not clocked, are in no scan chain and put no load on the clock tree, so release 1.3's tree and chains stand unchanged.
Sign-off's structure check and LVS pass with the open outputs and the tie cells, and its equivalence check with the unclocked spare flops (run R25).
The tie nets are 14 um long on average and 19 um at most, on M1 to M4 (one touches M5).

A fix that uses a spare flop moves its CLK to a leaf net of its own clock and gate, chosen for its latency against the flops that feed and take the new bit, and not merely for its distance, because the nearest leaf is often behind a unit's clock gate (review row S-5).
The leaf net then carries one more sink of 0.46 fF, and the new flop's hold is that of its data path.
On the first insertion the review connected one flop of each cluster to its nearest flop and leaf, and found the worst hold at FF at -22.6 ps (review row S-4). The cluster's two delay cells together add about 43 ps at FF by the library tables, enough for that case with the 8.7 ps margin.
Full scan stays: the fix flop takes SE from the nearest ``scan_en`` buffer net and goes into the nearest chain link, with a delay cell on that link where its hold needs it, and the scan shift check runs on the fixed layout (review row S-10).

The spares leak 1.49 uW at TT (0.42 uW of it in the SLVT cells), 0.7% of release 1.3's standard-cell leakage, by the router's power report at TT on release 1.4's layout.
ASAP7 has no antenna rules and no diode cell, so no antenna check covers the tie nets or a later fix wire, and a metal-only fix can never add a diode (review row S-9). A fix wire over 20 um gets the cluster's BUFx2.
Release 1.3's global route leaves 1,088 gcells over capacity, 1,065 of them east of x = 150 um, and no spare cell or tie wire lies in any of them. A fix in the east part of the image store or the drain must route its wires on M4 to M7 over those gcells (review row S-8).

Insertion and checks
~~~~~~~~~~~~~~~~~~~~

The insertion is a stage of its own on release 1.3's final database, ``flow/spare_eco.tcl``.
It reads release 1.3's routed layout with its extracted parasitics, removes the fill, fixes every cell of release 1.3, finds the free sites by query, places and ties the clusters, routes the tie nets, fills again and writes the database.
The router reroutes some of release 1.3's wires beside the new cells to keep its spacing, but changes no connection (review row S-7).
The final report then extracts the parasitics again, and timing repair runs only if sign-off needs it.

The own spare check reads the final DEF and the plan, and fails unless every cluster holds the planned kinds and counts, every unit's reach is within the bound for every kind, every spare input is on its cluster's tie net, every spare output is open, no spare is in a scan chain and every spare sits on free sites outside the macros' halos and the blockages.
Sign-off's goals for ``psc-spare`` are no moved cell, 8.7 ps of hold at FF, and setup at SS no more than 2 ps below release 1.3's +29.4 ps.
Its frozen check lists the spares as exceptions, because the clock tree item counts every added flop, although the spare flops sit on no clock net.

Release 1.5 places the same plan by the same stage on its own final database, with the cluster places taken from its own logic.
Its worst reach is 25.97 um (``u_scoreboard`` to a delay cell), and its clusters add the same 1,008 cells (run R28).
Its bad case, the layout without cluster 00, fails the counts but leaves every unit within reach, so it has its own list of expected failures.

Busy term ECO
-------------

Release 1.6 is release 1.5 with ``cmd_busy`` high while a prefetch waits in the lookup's allocation register, made in the metal and via layers alone with two of release 1.5's spare cells.
The allocation register (``allocate_valid_q``) holds a compare's outcome for the one cycle before the miss unit takes the entry, and until release 1.6 no unit counted a prefetch there.
The lookup's busy term now includes it (``eco/busy_rtl.patch``), and the test change ``eco/busy_tb.patch`` adds a directed case and a check in every test that nothing starts once ``cmd_busy`` is low.
Every other register that holds a request, a fill or a write between its acceptance and its completion is counted by its unit's busy term, or lives only while another register of the same request is, and each hand-over between units keeps one of them high (review row B-1).

In the netlist, ``busy_q`` takes the NOR of the synchronized core reset and the AND of every unit's idle term.
``flow/busy_eco.tcl`` finds that NOR from the register's data pin by query, takes as its reset input the one that reaches the reset synchronizer through an even number of inverters, moves its other input to the unused spare AND2 nearest it, and gives the AND2 the idle term and the inverted allocation register.
Synthesis keeps register polarity and ASAP7's scan flops have only an inverted output, so the register's QN is the idle sense that the AND2 needs.
The allocation register's nearest pin lies about 29 um from that AND2, beyond the 20 um of the spare plan's delay rule, so the new branch is driven by the unused spare BUFx2 nearest that pin.
No cell is added, moved, removed or resized, and the fill stays.
Only the changed nets and the two clusters' tie nets are routed again.

The path from the units' idle terms to ``busy_q`` keeps more than 80 ps at SS with the AND2 in it, and the allocation register's other paths lose about 10 ps of their 130 ps (run R30).
Sign-off of ``psc-busy`` holds the ports, pin order, outline, placement, clock tree and base layers to release 1.5's final DEF, and sets goals of no cell added, removed, resized or moved, 8.7 ps of hold at FF, and setup at SS no more than 2 ps below release 1.5's +22.2 ps.
The own spare check reads the list of spares that the stage connects, checks that each one drives and is driven, and keeps them out of the tie rules.
The reach bound holds for the plan as placed. The check also reports the reach of the unused spares of each kind that the fix took, which is not bounded.
