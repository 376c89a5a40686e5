Interface
=========

This document specifies what you see at the ports and registers of ``psc``.
It is complete enough to verify the block from.
Times are in cycles of ``clk`` unless a ring cycle is named.

Ports
-----

Every output is driven from a flop.
The only logic after that flop is the gate of the synchronized reset of its domain, which forces a valid or ready low.
No ready depends on its valid in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 937 ps (833 ps in release 1.3)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``cmd_bind_valid``, ``cmd_bind_ready``
     - in, out
     - 1, 1
     - Bind request handshake
   * - ``cmd_bind_handle``
     - in
     - 64
     - Handle of the bind
   * - ``cmd_pref_valid``, ``cmd_pref_ready``
     - in, out
     - 1, 1
     - Prefetch hint handshake
   * - ``cmd_pref_handle``
     - in
     - 64
     - Handle to prefetch
   * - ``cmd_inv_valid``, ``cmd_inv_ready``
     - in, out
     - 1, 1
     - Invalidate handshake
   * - ``cmd_inv_handle``
     - in
     - 64
     - Handle to invalidate
   * - ``cmd_busy``
     - out
     - 1
     - A request in flight, a write not yet delivered, or a credit outstanding. It rises at the edge after the edge that accepts a bind, an invalidate or a prefetch, but a prefetch accepted while the prefetch enable is off does not raise it. With nothing else in flight, it falls at the edge after the edge that samples the last credit or, when no credit is outstanding, at the second edge after the last install or discard of a fill or the last invalidate taking effect. A request is in flight from its acceptance until it completes, and a prefetch that takes a miss entry until its fill is installed or discarded, so ``cmd_busy`` has no low cycle in that time.
   * - ``axi_ar*``
     - out, ``axi_arready`` in
     - 72
     - AXI4 read address channel, see below
   * - ``axi_r*``
     - in, ``axi_rready`` out
     - 135
     - AXI4 read data channel
   * - ``unit_valid[7:0]``
     - out
     - 8
     - One register write on unit bus u
   * - ``unit_offset[95:0]``
     - out
     - 96
     - Register offset, bits 12u+11:12u for unit u
   * - ``unit_value[255:0]``
     - out
     - 256
     - Register value, bits 32u+31:32u for unit u
   * - ``unit_credit[7:0]``
     - in
     - 8
     - One credit returned by unit u
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous to ``ring_clk``
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - 17
     - Ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - 17
     - Ring word to the next node
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - Scan chains; chain 7 holds the ring node's flops

``cmd_busy`` keeps this rule from release 1.6 on.
Releases 1.0 to 1.5 let it fall for the one cycle after the edge that takes a prefetch's miss entry while nothing else is in flight, and it rises again at the next edge, with ``axi_arvalid`` for the prefetch's read.

A transfer happens on the rising edge of ``clk`` at which both valid and ready are high.
A request's valid and handle must stay unchanged until it is accepted.
Requests of the three command channels can be accepted in the same cycle.
They are then ordered invalidate first, then bind, then prefetch.

Handles
-------

A handle is the 256-byte-aligned address of a serialized state block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - 63:48
     - Ignored
   * - 47:13
     - Tag (35 bits)
   * - 12:8
     - Set (32 sets)
   * - 7:0
     - Must be zero; ignored

Two handles are equal when their bits 47:8 are equal.

Block and record format
-----------------------

A block is 256 bytes: 16 words of 128 bits, or 64 dwords of 32 bits.
Dword d is bits 32(d mod 4)+31:32(d mod 4) of word d div 4, and word w is AXI beat w of the block's fetch.

The block is a sequence of records from dword 0.
A record is a header dword followed by its values.

.. list-table:: Header dword
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - Start offset
   * - 17:12
     - Count of values (0 to 63)
   * - 20:18
     - Unit
   * - 31:21
     - Reserved, ignored

Value i of a record (i from 0) is written to its unit at offset (start + i) mod 4096.
A header with count zero ends the block, and so does the end of dword 63.
A record whose values run past dword 63 is cut at dword 63, and the values inside the block are written.
Dwords after the end of the block are ignored.
A malformed block therefore never stalls the block or writes outside its units.

The expander consumes ``LANES`` dwords of the block each cycle, headers and values alike, and each block starts on a fresh lane cycle.
A block that is not ended early takes ceil(64 / ``LANES``) cycles of expansion, and a block that ends at dword d takes ceil((d + 1) / ``LANES``).
Each unit bus carries one write a cycle, so this rate holds only while no unit receives more than ceil(64 / ``LANES``) writes from one block.
The bind rate of back-to-back blocks that end early is not specified.

Bind, prefetch and invalidate
-----------------------------

A bind asks for the block of its handle to be expanded into register writes.
Binds are expanded in acceptance order, and every bind completes.
A bind completes by writing each value of its block, or by writing nothing when its fetch returned an error (see `AXI4 read master`_).
The writes of one bind to one unit leave in block order, and the writes to one unit leave in bind order.
Writes to different units have no order between them.

A bind that hits takes at most seven cycles without contention, from the edge that accepts it to the first write into the image store.
The design takes seven, to the write pins of an image store macro.
The first write of a hit into an idle block is driven on its unit bus from the tenth edge after the handle is accepted.

With ``LANES`` = 6, back-to-back hit binds of full blocks sustain one bind every 11 cycles, given that no unit receives more than 11 writes from one block and every unit returns each credit within two cycles of taking its write (within N - 2 cycles for a credit limit of N).

A prefetch asks for a block to be fetched into the cache without expansion.
It is a hint, and it is dropped only when its handle is cached or being fetched, when it is accepted while the prefetch enable is off, when taking a miss entry would leave none free, or when an invalidate of its handle is accepted after it before its fetch has begun.
Otherwise that invalidate marks its fetch like any fetch in flight (see `Ordering rules`_), so the AXI read of such a prefetch may or may not be issued, but its fill is never installed.
This holds from release 1.5. Releases 1.0 to 1.4 can install the fill of a prefetch accepted up to three cycles before such an invalidate, so that a later bind of its handle hits.

An invalidate removes the cached copy of its handle.
It takes effect once every bind accepted before it that uses that handle has read its block.

Ordering rules
--------------

Requests are ordered by the cycle in which they are accepted, and within one cycle invalidate, bind, prefetch.

.. list-table:: Requests that meet on one handle, set, way or entry
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Bind, then invalidate of its handle
     - The bind reads one whole copy of its handle, either the copy cached or fetched for it before the invalidate or, if that copy was replaced before the bind's turn, a copy fetched at its turn. The invalidate takes effect after that read.
   * - Invalidate, then bind of its handle (also in one cycle)
     - The bind never reads a copy that was cached or fetched before the invalidate. It waits until the invalidate has taken effect. It then misses, unless a prefetch or another bind accepted after the invalidate has fetched the handle again in the meantime.
   * - Invalidate while a fetch of its handle is in flight
     - The fetch is marked. If a bind accepted before the invalidate waits for it, the fill is installed and read, and the held invalidate removes it after the last such read. Otherwise the fill is discarded.
   * - Two binds of one handle
     - Each reads one whole copy. The second may read the same copy or a later one.
   * - Bind of a handle being fetched
     - The bind waits for that fill, unless the fetch is marked by an invalidate accepted before the bind.
   * - Prefetch of a handle cached or being fetched
     - Dropped.
   * - Fill into a set whose ways are held
     - A way is held from the lookup that hits it until the last read of that bind. At most two binds hold ways: the bind reading and the bind looked up next. A fill installs into an unheld way chosen by pseudo-LRU.
   * - Fill for a bind that is not yet next
     - Installed unheld. If another fill replaces it before the bind's turn, the bind misses then and fetches the block again.
   * - Fetch that returns an error
     - The fill is never made valid. The bind that reads it completes with no writes, and the error counter counts the fill once. A later bind of that handle fetches again. A prefetch fill with an error is dropped.
   * - Eight binds in flight
     - ``cmd_bind_ready`` is low until one completes its reading.
   * - Two invalidates held
     - ``cmd_inv_ready`` is low until one takes effect.
   * - Every miss entry busy
     - No probe takes the last free entry, so the in-order lookup of the oldest waiting bind always finds one. A probe that finds no entry it may take starts nothing, and its bind fetches at its lookup. A prefetch that finds none is dropped.

These outcomes are free, and a verifier must accept any of them: which way a fill replaces, and so which later binds hit or miss; which miss entry and ARID a fetch takes, and the order of the AR requests; the order in which two complete fills are installed; and whether a bind whose copy was replaced fetches again.
Clearing CONTROL bit 0 stops acceptance only, and binds already accepted complete.

A bind whose copy was replaced before it read therefore sees memory as it stood at the later fetch.
You must change a block in memory only together with an invalidate of its handle, and binds accepted before that invalidate may read either version, whole.
A core reset counts as an invalidate of every handle, so memory may change while the core is in reset.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``axi_araddr[47:0]``
     - Handle bits 47:8, with bits 7:0 zero
   * - ``axi_arlen``
     - 15 (16 beats)
   * - ``axi_arsize``
     - 4 (16 bytes)
   * - ``axi_arburst``
     - 1 (INCR)
   * - ``axi_arid[1:0]``
     - Miss entry, 0 to 3
   * - ``axi_arcache``, ``axi_arprot``
     - From the AXI attribute register
   * - ``axi_rready``
     - Rises with the command readies at the edge after the logic leaves reset and then stays high, because every miss entry owns a fill buffer slot

At most four fetches are outstanding, one for each ID.
Read data of different IDs may interleave and return in any order.
Beats of one ID must return in order, with ``axi_rlast`` on beat 15.
A fill with ``axi_rresp`` of SLVERR or DECERR on any beat is an error fill.

Unit register buses
-------------------

Unit u receives a write when ``unit_valid[u]`` is high, with ``unit_offset[12u+11:12u]`` and ``unit_value[32u+31:32u]``.
Each write spends one credit.
A unit returns a credit by holding ``unit_credit[u]`` high for one cycle per credit, and may return one each cycle.
The block sends a write to unit u only while the writes outstanding on that unit are fewer than its credit limit in the credit register.
A unit must never return more credits than it has writes outstanding.
Credits are counted on a free-running clock, so a credit returned while the block is idle is never lost.
The units are reset with the block by ``rst_n``, because the block forgets every outstanding write at a core reset, and a unit must not return credits for writes taken before it.

Register ring
-------------

The ring carries 16-bit words with a valid bit on ``ring_clk``.
Every word passes through one register of the block, so a word sampled on ``ring_in`` at one ring edge leaves on ``ring_out`` after that edge.

A packet is a header word, three idle words (valid low) and a data word.
The ring master leaves at least six idle words between a data word and the next header, because a write's crossing and its handshake return take that long.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - Hop count
   * - 11
     - 1 for a write, 0 for a read
   * - 10:8
     - Reserved, zero
   * - 7:0
     - Register address

A header that arrives with a hop count above zero leaves with the count decremented, and the packet passes unchanged.
A header with hop count zero is taken by the block and leaves with hop count 15.
For a read, the block replaces the data word with the register's value.
For a write, the data word passes unchanged and the register takes its value.

An access is taken without effect, and a read returns zero, when it arrives (an access arrives with its header) while a previous access of the block is still crossing, or while the core is in reset.

Registers
---------

Registers are 16 bits wide and live on ``clk``.
Addresses not listed read zero and ignore writes.
A core reset sets every register to its default and clears the counters.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Address
     - Name
     - Default
     - Fields
   * - 0x00
     - CONTROL
     - 0x0003
     - Bit 0 enable: while low, every command ready is low, from the edge after the write of bit 0 takes effect. Bit 1 prefetch enable: while low, prefetches are accepted and dropped.
   * - 0x01
     - AXI_ATTR
     - 0x0023
     - Bits 3:0 ``axi_arcache``, bits 6:4 ``axi_arprot``
   * - 0x02
     - CREDIT_LOW
     - 0x4444
     - Credit limit of units 0 to 3, four bits each, unit 0 in bits 3:0
   * - 0x03
     - CREDIT_HIGH
     - 0x4444
     - Credit limit of units 4 to 7
   * - 0x04
     - STATUS
     - 0
     - Read-only, release 1.2. Bits 3:0 binds in flight (0 to 8), bits 5:4 invalidates held (0 to 2), bits 8:6 miss entries busy (0 to 4), bits 15:9 zero.
   * - 0x05
     - CREDIT_WAIT
     - 0
     - Read-only, release 1.2. Bit u is set while unit u waits for a credit. Bits 15:8 zero.
   * - 0x10, 0x11
     - BINDS
     - 0
     - Binds accepted
   * - 0x12, 0x13
     - HITS
     - 0
     - Bind lookups that hit
   * - 0x14, 0x15
     - MISSES
     - 0
     - Bind lookups that missed
   * - 0x16, 0x17
     - PREFETCHES
     - 0
     - Prefetches accepted
   * - 0x18, 0x19
     - INVALIDATES
     - 0
     - Invalidates accepted
   * - 0x1A, 0x1B
     - STALLS
     - 0
     - Cycles with ``cmd_bind_valid`` high and ``cmd_bind_ready`` low
   * - 0x1C, 0x1D
     - ERRORS
     - 0
     - Error fills

Bits without a field read zero and ignore writes.
Counters are 32 bits and wrap.
A bind counts once, as a hit or a miss, at its in-order lookup: a bind that misses and then reads the fill installed for it is one miss, and a bind whose fill returned an error is a miss.
ERRORS counts every fill with an error beat, of a bind or a prefetch, and discarded fills too.
STALLS counts while CONTROL bit 0 is low as well.
An event is counted at most two cycles after it happens, and an access served after that sees it.
The even address reads the low half and captures the high half, which the odd address then returns, and each counter has its own capture.
Writes to counters are ignored.
A write takes effect at the second, third or fourth ``clk`` edge after the ``ring_clk`` edge that samples its data word.
A change of a credit limit applies from the next cycle, and a limit below the writes outstanding stops that unit until enough credits return.

Status registers
----------------

STATUS and CREDIT_WAIT show what the block is waiting on at one moment, so that firmware can tell why the block stopped taking binds.
They exist from release 1.2 on.
Releases 1.0 and 1.1 read zero at 0x04 and 0x05, as at every address not listed, and every release ignores writes to them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Counts
   * - Binds in flight
     - Binds accepted and not yet finished reading their block. A bind counts from the edge after the edge that accepts it until the edge at which it completes its reading. Binds complete their reading in acceptance order. A bind that misses has not completed it before the last beat (``axi_rlast``) of its fill is accepted, and every bind has completed it by the edge at which its last write leaves on a unit bus. While the field is 8, ``cmd_bind_ready`` is low.
   * - Invalidates held
     - Invalidates accepted and not yet taken effect. An invalidate counts from the edge after the edge that accepts it, and it still counts while a bind accepted before it that uses its handle has not completed its reading. While the field is 2, ``cmd_inv_ready`` is low.
   * - Miss entries busy
     - Miss entries that hold a fetch of a bind or a prefetch. An entry counts from the edge that takes it, before its AR request is issued, until the edge that frees it, after its fill is installed, discarded or dropped for an error. Every AR request whose last beat has not yet been accepted therefore holds one entry, and with no bind, prefetch or fill in progress every entry is free.
   * - CREDIT_WAIT bit u
     - A write to unit u has been read from the image store and is ready to leave, and the writes outstanding on unit u have reached the unit's credit limit, so the write waits for a credit. The writes outstanding are the writes sent on the unit's bus less the credits returned. A write counts as sent from the edge that drives it onto the unit bus, and a credit as returned from the edge that samples it, so the bit can be set only while that count, taken at the ports, is at or above the limit.

Each read returns every field of its register as it stood at one ``clk`` edge, the edge at which the core takes the read.
Seen at the ports, that is the second, third or fourth ``clk`` edge after the ``ring_clk`` edge that samples the read's header, because the crossing takes two or three core edges at the synchronizer and the two clock trees have different insertion delays.
The value is the state that the block holds up to that edge, so an event at that edge is not yet seen.
In mid-traffic the fields can change at every edge, and a read shows one edge's state.
The two registers are read by separate accesses, so they show different edges.

During a core reset, and for up to six ring cycles after it, a read of either register completes without effect and returns zero, as every access does.
A core reset clears every field, so the first read that the core takes after a core reset returns zero unless a request was accepted in between.
A ring reset alone clears no field. The core keeps its state, a read crossing when the ring reset asserts is lost, and the first read after the node leaves reset returns the fields as they then stand.

Resets
------

Each reset enters through a two-flop synchronizer on its own clock.
Both assertion and release take effect at the second rising edge of that clock after the reset input changes, or at the third when the change falls inside the first flop's setup and hold window.
From that edge on, every valid and ready of the domain is low, so no port accepts a transfer while the logic behind it is in reset.
A reset must stay asserted for at least four cycles of its clock, and the clock must run during it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What you see
   * - ``rst_n`` asserted
     - Up to the second ``clk`` edge the block runs on. From that edge ``cmd_*_ready``, ``axi_arvalid``, ``axi_rready`` and ``unit_valid`` are low and ``cmd_busy`` is low. Requests, fetches, fills and writes not yet delivered are lost, including outstanding AXI reads, so the fabric must be reset with the block. Every valid bit, the scoreboard, the miss entries, the image store, the credit counts and the registers are cleared or set to their defaults.
   * - ``rst_n`` released
     - At the second ``clk`` edge after release the logic leaves reset, and the readies rise one edge later. A bind accepted in the first cycle that ``cmd_bind_ready`` is high misses, because no copy is valid. Credits start with none outstanding.
   * - ``ring_rst_n`` asserted alone
     - From the second ``ring_clk`` edge ``ring_out_valid`` is low and the ring node drops the packet in progress. A write already crossing may or may not change its register, and a read's value is lost. The core runs on, and its registers change only by such a write.
   * - ``ring_rst_n`` released
     - The node leaves reset at the second ``ring_clk`` edge after release and samples words again from the third. The first valid word after release is taken as a header, so the ring master must restart with idle words. A header sampled at that third edge is taken normally.
   * - ``rst_n`` alone while the ring runs
     - Ring words pass through. An access whose request edge (the header for a read, the data word for a write) comes while the core is in reset completes without effect, and a read returns zero. The core answers such a request only after it leaves reset, so the node stays busy, and an access that arrives up to six ring cycles after the core leaves reset may also complete without effect. Within three ring cycles of the start of the core reset, either outcome may occur. A write still crossing when the core reset asserts has no effect, and a read still crossing returns the value read before the reset or zero.
