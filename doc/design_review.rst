Design review
=============

This table keeps the findings of the reviews of the plan and those that the project found since.
DR-1 to DR-14 come from the first review of the architecture, R2-1 to R2-5 from a second review of the plan, L-n from a review of what landed at the first full pass, H-n from a reading of what release 1.0 hands over, C-n from the review of the compact outline's floorplan and clock plan for release 1.1, E-n from the review of the status register ECO of release 1.2, F-n from the review of the 1.2 GHz grade's budgets and layout plan for release 1.3, S-n from the review of the spare cell plan for release 1.4, V-n from the faults of the function that release 1.5 repairs and the review of that repair, B-n from the review of release 1.6's ``cmd_busy`` repair and its metal-only change, and P-n from the project's own work.
A test named here is a run of the top-level testbench (``+test=NAME``), a case is one of its directed steps, a run is a flow or sign-off run recorded in runs/, and a model is one of the protocol models.
The status column says what was run.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Four lanes, a fresh half, records of a header and two values to units 0 to 7 in turn: writes of neighbouring units meet in one image store macro in most cycles, and waiting on each collision gives 21 to 26 cycles per bind against 16.
     - serious
     - A write queue in front of each image store macro, of four entries at four lanes and max(4, ``LANES``) entries in general, six in the design. At six lanes with six entries no queue can fill (H-2), so the expander stalls only on a full unit ring.
     - test ``records`` (that block and random record lengths, ``bind_cycles`` printed, no write lost or reordered per unit; case ``queue_pressure``, the densest load on one macro); write queue search of the protocol models
   * - DR-2
     - A prefetch picks the least recently used way as victim at its miss, a younger bind then hits that way and reads it, and the prefetch fill overwrites it in mid-expansion.
     - serious
     - Ways are held from a bind's lookup until its last read, the victim is chosen at install among unheld ways, and no bind is replayed.
     - test ``invalidate``; both protocol models
   * - DR-3
     - Prefetches take all miss entries while the oldest bind needs one, and the prefetch fills may not replace the ways that older binds must read.
     - serious
     - A prefetch never takes the last free miss entry, and fills install into unheld ways.
     - test ``resources`` (prefetch entry limit); test ``miss``, cases ``probes_with_entries_taken`` and ``lookup_takes_last_entry``; deadlock check in both protocol models
   * - DR-4
     - A ring read's value crosses from the core too late to replace a data word that directly follows the header.
     - serious
     - A packet is a header, three idle words and the data word. An access that arrives during a crossing or a core reset completes without effect and reads zero.
     - test ``ring``
   * - DR-5
     - Valid bits kept in the tag macro are unknown after power-up and survive a core reset, so a bind in the first cycle after reset can hit garbage, and a held invalidate lost by a reset leaves a forbidden copy.
     - serious
     - The 128 valid bits are flops with synchronous reset.
     - test ``reset`` (bind in the first cycle after reset, core reset with an invalidate held, then a bind that must miss); four-state simulation after reset
   * - DR-6
     - Gate enables reset to idle, so gated branches get no edge during reset and their outputs leave reset unknown.
     - serious
     - Every clock gate's enable is forced on by the synchronized reset, and a reset lasts at least four cycles.
     - four-state simulation after reset; test ``reset`` with some branches idle
   * - DR-7
     - A credit returned while the drain's clock is stopped is lost, and after enough idle periods the unit has no credit left.
     - serious
     - Credit counters on the free-running clock, and ``cmd_busy`` high while a credit is outstanding.
     - test ``resources`` (credits returned late over many idle periods)
   * - DR-8
     - A valid stays high for cycles after the reset input falls, and a bind presented then is accepted and lost.
     - serious
     - Every valid and ready is gated by the synchronized reset that also resets the logic behind it, so no transfer is accepted while that logic is in reset. The gate takes effect at the second clock edge (see R2-2), which the interface document states.
     - test ``reset`` (resets asserted with valids pending on every interface)
   * - DR-9
     - A count by unit gives far fewer cells than the planned 50,000, so the rule to come nearest 50,000 always picks six lanes.
     - serious
     - The first synthesis decides, ``LANES`` is set within 2 to 6, and the planned size is corrected if still off.
     - run of the first synthesis with cells by unit
   * - DR-10
     - One unit receiving most of a block's writes, or five or six lanes, break the claim of 64 / ``LANES`` cycles per bind.
     - minor
     - The throughput is ceil(64 / ``LANES``) cycles for blocks with at most 64 / ``LANES`` writes per unit.
     - test ``workload`` (``bind_cycles``)
   * - DR-11
     - About 740 SRAM inputs each need hold buffers at FF, which could exceed the hold-buffer budget.
     - minor
     - SRAM clock pins on the register tree and allowed to lead their feeding flops within the skew budget, and HB delay cells allowed.
     - hold-buffer area after the first clock tree
   * - DR-12
     - The banks' read pins face away from the aligner, and the way select path nears the period.
     - minor
     - Banks flipped to bring the read pins to the top, and the channel blockages kept clear of the mux rows.
     - placed timing of the tag-to-aligner path at SS
   * - DR-13
     - All three readies can accept requests in one cycle, against a rule of one request a cycle.
     - minor
     - Requests accepted in one cycle are ordered invalidate, bind, prefetch.
     - test ``invalidate`` (same-cycle invalidate and bind of one handle; the bind must miss)
   * - DR-14
     - A west-edge clock pin gives more than 350 ps of insertion delay at SS.
     - minor
     - ``clk`` enters at the middle of the north edge, with the trunk on M5 and M6.
     - insertion delay and skew after the first clock tree
   * - R2-1
     - Binds A to D with different tags in one set all miss. B to D return first and each reserves a way for its waiting bind, E fills the fourth, and A's fill finds every way reserved while B to E cannot expand before A.
     - serious
     - Only the bind reading and the bind looked up next hold ways. Fills for later binds install unheld, and a bind whose copy was replaced before its turn misses again then.
     - test ``deadlock``; three binds on two ways in the protocol models
   * - R2-2
     - The reset input gates the parser's ready through an asynchronously asserted synchronizer, so ready can fall inside the parser's setup window. ``ring_out_valid`` has the same fault.
     - serious
     - Plain two-flop synchronizers with clocked assertion drive the port gates, the clock-gate forcing and the synchronous resets. The resulting latency of two edges is specified.
     - test ``reset`` (ports checked on clock edges only)
   * - R2-3
     - An invalidate marks a miss whose data an older bind awaits, and the fill buffer has no path to the aligner, so the older bind never reads and the block hangs.
     - serious
     - A marked fill that an older bind awaits is installed and read, and the held invalidate removes it after the last older read. Only marked fills that no older bind awaits are discarded.
     - test ``invalidate``; protocol models
   * - R2-4
     - No rule says what a fetch with an error response does, so the fill could become valid with bad data.
     - serious
     - A fill with an error beat is never made valid, the bind that reads it completes with no writes, and the error is counted once.
     - test ``miss`` (poisoned handles); protocol models
   * - R2-5
     - A ring access straight after a write is taken while the write's handshake is still in flight, and is lost.
     - serious
     - The ring protocol requires six idle words between a data word and the next header.
     - test ``ring`` (packets at exactly that gap over random phases)
   * - R3-1
     - A bind and a prefetch of different sets accepted in one cycle, or a probe in the cycle of the next bind's tag read, need two reads of the one-port tag macros.
     - serious
     - The tag macros are read once a cycle with a fixed order of users; a prefetch waits for its probe with its ready low.
     - test ``random``; specification, Cache protocol
   * - R3-2
     - A lookup hits a way whose install has started, and reads a block that mixes two handles.
     - serious
     - The victim's valid bit is cleared at the first beat write, and a stopped install leaves it clear.
     - test ``random``, ``invalidate``
   * - R3-3
     - A bind whose probe's copy was replaced fetches into a new entry while a younger bind's fetch of the same handle is in flight, so one handle can be valid in two ways and the way select ORs two versions.
     - serious
     - No fault in the RTL: the lookup already joins an in-flight entry under the marking rule, and an allocation counts as a match for the next probe. The specification's text was wrong and now states the join. An assertion checks that at most one way matches at every compare.
     - test ``invalidate`` (cases A and B, directed); assertion in the lookup
   * - R3-4
     - The install-slot rule, read as a list of the only cycles an install may use, never lets a lone waiting miss install.
     - serious
     - The rule is written per macro port: an install waits only in the cycles a lookup may use the port.
     - tests ``miss``, ``deadlock``
   * - R3-5
     - With a credit limit of four and credits returned after two cycles, the credit loop limits a unit to four writes in five cycles.
     - serious
     - The loop was measured at N - 2 cycles of return time for a limit of N, which the interface states.
     - test ``workload`` (credits returned within two cycles)
   * - R3-6
     - A core reset clears the read value while the ring samples it.
     - serious
     - The core side's read value has no reset.
     - test ``reset``
   * - R3-7
     - The discard reply contradicts "every flop resets", and the two documents gave different windows.
     - serious
     - The crossing flops are listed as unreset, and the window is stated once, in ring cycles around each reset edge.
     - test ``ring``, ``reset``
   * - R3-8
     - A unit that returns credits for writes taken before a core reset wraps its counter and is never served again.
     - serious
     - The units are reset with the block, as the interface requires.
     - integration notes; no test, because it is outside the protocol
   * - R3-9
     - The intake register makes the hit latency seven, not six.
     - minor
     - Stated as seven, with no stage spare.
     - test ``workload`` (hit latency printed)
   * - R3-10
     - Two ordering rows contradicted the mechanism for refetched copies and prefetches after an invalidate.
     - minor
     - Rows reworded.
     - test ``invalidate``
   * - R3-11
     - The scoreboard's derivation claimed acceptance never stops behind a missing oldest bind.
     - minor
     - Derivation corrected.
     - test ``resources``
   * - R3-12
     - The tag-to-aligner budget left out OCV and macro-to-flop skew, and the port budgets the reset gate's path.
     - minor
     - Both added to the derivations; placed timing checks them.
     - placed timing at SS
   * - R3-13
     - Crossing lines gated by reset, or unbounded data, could reach a synchronizer as a runt or late.
     - minor
     - Crossing lines come straight from flops; request, acknowledge and discard are bounded to 450 ps and the held data to one core period.
     - sign-off crossings and constrained checks
   * - R3-14 to R3-16
     - ``cmd_busy`` at reset, the ring reset row and the exact reset edge were open.
     - minor
     - Stated in the interface document.
     - test ``reset``
   * - P-1
     - A ring read taken while the core is in reset is answered only once the core leaves reset, so the node is still busy, and a read 4.2 ring cycles after the reset ends returned zero where the interface allowed three cycles.
     - minor
     - The interface now allows either outcome up to six ring cycles after the core reset ends; the testbench's check keeps that bound.
     - test ``ring`` (directed reset-edge case)
   * - P-2
     - The planned whole-half swap of the image store waits for the slowest unit and missed ceil(64 / ``LANES``) cycles per bind at 2, 3, 5 and 6 lanes.
     - serious
     - Per-unit rings over the two halves, measured at the target at every lane count; this change of the architecture was reviewed again (R3).
     - test ``workload`` and ``records``
   * - M-1
     - A bind younger than an invalidate probes and takes the last free entry, fetches its handle beside the marked fetch, and both copies are installed (message model).
     - serious
     - A bind held by an invalidate does not probe, and no probe takes the last free entry.
     - message model; test ``invalidate`` (cases A and B)
   * - M-2
     - Fills for two younger binds hold both ways, and the oldest bind's fill never installs (message model, three binds on two ways).
     - serious
     - Only the fill for the bind looked up next holds its way (R2-1).
     - message model; test ``deadlock``
   * - M-3
     - A marked or error fill is freed at the edge at which the next bind joins it, so the bind waits for nothing (pipeline model).
     - serious
     - An entry that ends retires for one cycle before it is free, and a bind that joined it at that edge sees it retire (H-1).
     - pipeline model; test ``miss``, case ``error_fill_at_lookup`` (a bind that goes straight to the lookup joins an error fill's entry at the edge at which it retires, shown by one AXI read where the step one edge earlier needs two, and completes with no writes); test ``invalidate``, case ``marked_fill_at_lookup`` (an invalidate one edge behind an older bind makes the marked entry leave at the bind's join, shown by the bind's second AXI read exactly three cycles later than a plain miss's)
   * - M-4
     - An install starts in a lookup's compare cycle and picks the way that lookup hits (pipeline model).
     - serious
     - No install begins in a compare cycle.
     - pipeline model; test ``deadlock``, case ``install_start_at_lookup`` (a fill whose install would replace the hit way is ready in the bind's compare cycle, and the bind hits with one AXI read, where a fill one edge earlier takes the way and the bind fetches again)
   * - M-5
     - An install completes at the edge at which the next bind joins it and frees the entry without seeing the waiter (pipeline model).
     - serious
     - The install may write its tag in the compare cycle, and its entry retires for one cycle after the tag write. A bind that joined it at that edge sees it retire, is looked up again and hits the way that the install held for it (H-1). The first rule, no install finishing in a compare cycle, was never the RTL's.
     - pipeline model with the RTL's timing, and its variant ``release-at-finish``; test ``miss``, case ``install_finish_at_lookup`` (a bind that enters the lookup at the install's last bank write is counted as a miss, does not fetch and hits on its second lookup, where one edge later it is counted as a hit)
   * - M-6
     - An invalidate marks an entry after its install began, takes effect while the way's valid bit is clear, and the old copy becomes valid afterwards (pipeline model).
     - serious
     - The install checks the mark again at the tag write.
     - pipeline model; test ``invalidate``, case ``invalidate_during_install`` (the mark is stepped one edge at a time from before an install's first edge to after its tag write. From the first edge on, a handle of the full set is lost, which shows that the install had begun, and at every step a later bind of the handle misses and reads the new memory.)
   * - M-7
     - An entry is freed at the edge at which a bind's probe links to it, and the link later points at another handle's fetch (pipeline model).
     - serious
     - An entry that ends retires for one cycle, and a link that arrives as it retires takes its outcome at once (H-1).
     - pipeline model; test ``miss``, case ``error_fill_at_probe`` (a bind queued behind a waiting one links at its probe to an error fill's entry at the edge at which it retires, and completes with no writes and no AXI read of its own, where the step one edge earlier fetches again, and an invalidate and a bind of the handle follow in one cycle)
   * - L-1
     - The hit latency was counted to the image store's write queues. The first write of a hit into an idle block was sampled at a macro's write pins at E8, eight cycles after the accepting edge, against a limit of seven.
     - serious
     - A queue that holds nothing passes the first lane of a moving front entry straight to its macro at E7, while the lane still takes the head slot and the head steps past it. This changed the RTL after the freeze.
     - own check of the hit latency (7 cycles into an idle block, 8 on its bad case, run in CI); all testbench runs; run R07, where the path into the macros' write pins closed at SS with +45.8 ps
   * - L-2
     - The mutant survivors stood in no document, although the bars passed with 28 of 30 and 17 of 20.
     - serious
     - Each survivor is listed with its place and change in the section below, with the test that now catches it or the reason that no run of the testbench's size can.
     - section Mutant survivors; sign-off's mutant check
   * - L-3
     - Hazards M-3, M-5 and M-7 of the pipeline model were shown for the RTL only by random runs.
     - serious
     - Each counterexample is a directed case that drives the hazard's events at the ports at the edge at which the model found them to meet, with M-4 and M-6 as well.
     - section Directed cases of the pipeline model; rows M-3 to M-7
   * - L-4
     - The hold slack at FF was 8.6 ps, and flat timing at the engine top is a few ps worse than the block alone.
     - minor
     - None in the layout. The ten worst hold endpoints at FF are scan shift paths between neighbouring flops, and the interface paths keep more than 12 ps. The integration notes give the margin that the top can count on.
     - report of hold endpoints by class, run R07
   * - L-5
     - The clock skew at SS was 72.0 ps of the 80 ps budget with the SRAM clock pins named as the latest sinks, where the plan let them lead the flops that feed them.
     - minor
     - Kept at the leaf level. On R06 the skew ran from a lookup data bank's pin to image store queue flops, and on R07 from a fill buffer's pin to an image store macro's write clock. Hung one buffer higher in trial R08, the image store's pins led their flops, but the skew rose to 88.0 ps, their input hold cells from 96 to 182 and the setup slack at SS fell from 39.1 to 10.9 ps.
     - report of clock sinks, runs R07 and R08
   * - H-1
     - The specification let an install's tag write wait only for a lookup's address cycle, yet said that no install finishes and no entry is freed while a lookup compares. The RTL writes the tag in the compare cycle and frees the entry one edge later, while the pipeline model freed it at the tag write, so the model's counterexample for M-5 did not apply to the RTL and its proofs did not cover the RTL's timing.
     - serious
     - The pipeline model took the RTL's timing: every entry that ends retires for one cycle, a tag write may meet a compare, and an install starts only outside a compare. It passed at 3,185,470 states, and with liveness on a model that bounds when the prefetch and the invalidate may come (models document, Liveness run), and its variant ``release-at-finish`` shows the M-5 trace once the entry is freed at the tag write. The specification's rule for same-edge hazards now states the retire state, and the RTL is unchanged.
     - pipeline model and variant ``release-at-finish``; test ``miss``, case ``install_finish_at_lookup`` (at the meeting lag the first unit write comes 13 edges after acceptance, the hit latency of 10 plus 3 for the second lookup, with one AXI read and one miss)
   * - H-2
     - Coverage missed a full image store write queue, the expander stall that DR-1 relies on, and a lookup miss that finds no free miss entry and must look up again (one branch of each).
     - serious
     - Neither can be reached from the ports, so both arms stay as defensive logic and coverage stays at 1,001 of 1,005 lines and 418 of 420 branches. A unit reaches one macro at most once in eight writes and a queue writes its macro in every cycle in which it holds one, so at six lanes a queue of six entries never fills. The write queue search confirms it over every alignment of the units, and finds a full queue at five entries. No probe or prefetch takes the last free entry, one bind is looked up at a time, and its own entry retires before the next lookup compares, so a lookup that misses always finds a free entry. Both protocol models report an error if it does not. The directed cases drive the nearest load that the ports allow and check its outcome.
     - test ``records``, case ``queue_pressure`` (every unit lined up on one macro, three writes into it a lane cycle, 11.00 cycles a bind for blocks of 32 one-value records with credits at once, 55.00 with credits after 40 to 60 cycles, every write in order); test ``miss``, cases ``probes_with_entries_taken`` (five missing binds and a prefetch with every fill held: three reads, the prefetch dropped, the two youngest fetch at their lookups, 2 hits and 3 misses) and ``lookup_takes_last_entry`` (all four entries busy with the lookup holding the last, a bind accepted then starts nothing, 0 hits and 4 misses); write queue search; both protocol models
   * - H-3
     - Release 1.0 was named by a tag, which a clone does not carry.
     - minor
     - Every release is named by its commit in the README and the runs table.
     - README, section Release 1.0; runs table
   * - H-4
     - Global routing of release 1.0 left 221 tracks over capacity, against 102 on R06, and no record said where.
     - minor
     - None in the layout. Run record R11 places 192 of the tracks on M6 over the abutting odd data banks of ways 1 and 2, where only M6 runs east to west, and traces the growth to the image store queue bypass of L-1. Every edge kept free tracks, and detailed routing ended with no violation.
     - run R11; ``make report-congestion``
   * - C-1
     - Static drop of the compact outline. The plan scaled release 1.0's 2.12% by the ratio of the dies (1.26), but the standard cells get denser by more than that: 7,966 um2 of cells in about 12,400 um2 of free core in trial D against 8,151 um2 in about 20,200 um2 in release 1.0, a factor of 1.6, and in the band north of the banks the free area falls from about 11,100 to 5,900 um2. If the worst drop follows the cells, it reaches 3.4% against the limit of 3%.
     - major
     - None needed in the grid. The compact layout was routed with release 1.0's grid and the sign-off IR check read it before the grid was frozen: the worst drop is 1.90% on VDD and 1.79% on VSS, against 1.90% and 2.12% in release 1.0. The average drop on VDD rose from 1.43 to 2.60 mV, as the denser cells predict, but the worst points in both layouts lie at the tag macros' supply pins, where their stated power sets the drop. The fallback of denser M5 straps over the band stays unused.
     - ir check of the compact sign-off, runs R14 to R16
   * - C-2
     - The plan said the insertion delay falls a little, while trial D's tree at global route reached 298.6 ps at SS against 284.3 ps in release 1.0's final own check, which would cost every output port its share of the budget.
     - minor
     - The specification now quotes the trial's latencies instead of a wire-length argument and states that an output loses what the latest register's clock gains. The final compact tree has an insertion delay of 276.5 ps and a skew of 49.2 ps at SS with the SRAM pins (release 1.0: 284.3 ps and 69.0 ps).
     - own clock tree check and insertion report on the compact layout, run R14; slack check of the compact sign-off
   * - C-3
     - The plan's macro positions, rounded to 0.01 um, added up to 246.14 um against a 246.132 um core, put the east image store column past the core edge, and left abutting banks off the site grid.
     - minor
     - None in the layout: the floorplan script snaps every origin to the site grid and puts the east column at the core edge, and the floorplan check finds every macro inside the core and apart. The specification gives the sizes that the flow's log prints.
     - floorplan check of the compact layout (CI step compact-floorplan)
   * - C-4
     - The plan counted 13,577 um2 of macros, which leaves out the four tags (272 um2), and gave release 1.0's 114 um for the image store stack where the compact stack is 120.3 um tall.
     - minor
     - Corrected in the specification: 13,849 um2 of macros and 7,879 um2 of standard cells in release 1.0. The utilization of 67.6% was computed from the netlist with every macro and is unchanged.
     - floorplan check and own utilization check of the compact layout
   * - E-1
     - The ECO script named each new cell and the net that it drives alike (cell and wire ``eco_address_0``). A DEF written from the script's edits failed the frozen check with a netlist that Verilog can't hold, and every check that reads the final netlist would fail the same way.
     - major
     - New nets take the suffix ``_net``. With it the trial passed the frozen check (ports, pin order, outline, placement and clock tree unchanged, 43 cells added, none moved) and the equivalence check.
     - frozen and equiv checks of psc-status, run R17
   * - E-2
     - The interface put the read's sampling edge at the third or fourth ``clk`` edge after the header's ``ring_clk`` edge. At SS the ring clock reaches the request flop at 93 to 109 ps and the request reaches the synchronizer in 86 to 108 ps, while ``clk`` reaches the synchronizer at 233 to 271 ps, so a header edge 50 ps after a core edge is caught by that core edge and the read is taken at the second edge.
     - minor
     - The interface now says the second, third or fourth ``clk`` edge, and why. The older sentence on reset synchronizers in the section on resets has the same port view and was left as it is.
     - test ``status`` reads, which accept every edge of that window
   * - E-3
     - The fields could not be checked from the ports: a bind's completion of its reading, an invalidate taking effect and an entry being freed are internal events, and the text gave no bound in port events beyond the AR requests.
     - minor
     - The interface now bounds each field by port events: binds complete in order, not before their fill's last beat and by their last unit write, an invalidate counts while an older bind of its handle reads, entries are free when nothing is in progress, and a credit wait needs the writes outstanding at the ports to reach the limit.
     - test ``status``
   * - E-4
     - The test patch named by the make steps did not yet exist, so ``make status-*`` failed and nothing read 0x04 or 0x05.
     - minor
     - The test patch adds the directed cases of the status registers, each first seen to fail on a copy of the patched RTL with the field broken.
     - test ``status``; ``scripts/check_status_cases.py``
   * - E-5
     - The plan said the drain's wires run 10 to 25 um north, but five of the eight held flags sit 3.5 to 13.3 um south of the read data flops, and it gave wire length as the reason for the hold margin where the select paths run within 5 um.
     - minor
     - Corrected in the specification. The select paths hold through four cells, and the least hold slack on a new path at FF is 45.5 ps after routing.
     - ``make status-report-eco``, run R17
   * - E-6
     - Release 1.2's bench runs the status test twice in place of two runs of the earlier bench, ``+test=random +seed=9`` and ``+test=miss +seed=11``, because the sign-off command takes at most twelve runs, and no document said so.
     - minor
     - Releases 1.2 and 1.3 keep the other ten runs and leave those two out. Both tests still run on their other seeds (8 and 1), and the benches of releases 1.0 and 1.1 run all twelve on the unpatched RTL. The README says so.
     - bench of psc and psc-compact (twelve runs); bench of psc-status and psc-fast (ten of them and two status runs)
   * - F-1
     - The image store's intake (1,947 endpoints at -58.2 ps in run R20) and write select (407 at -59.0 ps) kept 602 failing endpoints at -37.2 ps when every LVT cell on their worst paths of release 1.2's layout was swapped to SLVT in place, and synthesis at high effort estimated a miss of 94 ps on ``intake_read`` to ``write_pointer``. These are the E5 to E6 and E6 to E7 stages, with no spare stage.
     - serious
     - Judged on the first layouts before any RTL change. Synthesis for 833 ps and repair at each stage closed both classes: setup at SS was +9.7 ps after global-route repair and +24.7 ps in the final report of attempt B, with no image store endpoint failing. The RTL stays as release 1.2's.
     - runs R21 and R22, ``make fast-report-setup-classes``
   * - F-2
     - The budget table gave port budgets for ideal clocks. Counted from the register's clock pin at SS with the 5% derates, the reference register's early arrival and no pessimism credit on inputs, a register at the mean clock arrival has 398 ps on a command output, 258 ps on an AXI output, 308 ps on a unit output, 588 ps on a scan output, and 384 ps and 343 ps less the flop's setup on command and credit inputs. Synthesis sees the ideal budgets.
     - major
     - The specification's table now gives both figures. Synthesis keeps the ideal budgets, because the repair after the tree works against the real ones and closes every port class (run R21).
     - port rows of ``make fast-report-setup-classes``, sign-off slack of psc-fast
   * - F-3
     - The plan said hold does not depend on the period. Swapping the flops on failing paths to SLVT as well took scan hold at FF from 12.4 to 7.8 ps, with 43 endpoints under 8.7 ps, because a chain link is a bare wire from QN to SI.
     - major
     - The sentence is corrected. The ECO repairs hold at FF to 11 ps on every endpoint, scan inputs included, and the goal of psc-fast holds sign-off to 8.7 ps.
     - ``make fast-report-hold``, hold goal of psc-fast
   * - F-4
     - The tag-to-aligner row quoted only the path from a macro (-6.5 ps), where the class's worst path starts at a miss entry's state flop and runs through 17 cells of the hit select (161 endpoints at -44.1 ps).
     - minor
     - The row now gives both paths.
     - "tag to aligner" and "macro to aligner" rows of ``make fast-report-setup-classes``
   * - F-5
     - The SLVT cap is about 15,400 cells. An in-place swap needed 10,589 SLVT cells and still failed, and synthesis's own 7,336 came on top. The plan did not say which step had taken release 1.2's share from 7.7% to 2.1%.
     - major
     - The repair after the clock tree trades spare slack back to LVT cells (release 1.1: 19.0% before it, 2.0% after). Attempt A of run R21 ended at 24.3% and attempt B, from synthesis at high effort, at 19.8%, so B stands, and the ECO's setup margin is kept low.
     - own SLVT check of release 1.3, ``Cells:`` lines of each stage's log
   * - F-6
     - The grade inherited release 1.1's ECO setup margin of 45 ps, which asks the ECO for SLVT cells that the cap cannot spare.
     - minor
     - ``flow/fast/config.mk`` sets 15 ps, about 24 ps at sign-off.
     - run R21
   * - F-7
     - The shift constraints bound the crossings and reset inputs to 937 ps, while their comment ties them to the functional mode, which is 833 ps in this grade.
     - minor
     - ``constraints/psc_fast_shift.sdc`` bounds them to 833 ps, and psc-fast and the views of release 1.3 read it.
     - sign-off slack of psc-fast in shift mode
   * - F-8
     - The grade's floorplan settings kept release 1.1's utilization of 67.6%.
     - minor
     - Set to 67.7% from the netlist that stands (67.73%).
     - floorplan and own utilization checks of release 1.3
   * - F-9
     - The plan blamed the port window for the hold cells on ``cmd_inv_valid``, but that path had 113 ps of hold slack at FF in release 1.2, so most of its 124 ps of delay cells were surplus and cost the 46.5 ps that it missed.
     - minor
     - Corrected in the specification. Release 1.3 repairs hold only after the tree, against the real reference register, and its command inputs meet setup.
     - port rows of ``make fast-report-hold`` and ``make fast-report-setup-classes``
   * - F-10
     - Synthesis drops the two 450 ps bounds into the first stage of the handshake synchronizers, because its names of the pins differ from the layout's.
     - minor
     - Left as it is: the paths are a flop and a wire, and layout and sign-off read both bounds.
     - sign-off slack and constrained checks of every release
   * - S-1
     - On the first insertion the CLK pin of every spare flop (96 of 96) was on no net, because the insertion tied only pins of signal type ``SIGNAL`` and the LEF gives CLK the type ``CLOCK``. A floating gate can rest near mid-rail and draw current. Sign-off's structure check failed on the 96 pins, and the own spare check failed them too.
     - serious
     - The insertion ties every input that is not a supply pin, CLK included.
     - own spare check and sign-off structure check of psc-spare (run R25)
   * - S-2
     - A fix on the intake's read select at the east side cannot add a gate level. ``intake_read`` carries the design's worst path (24.7 ps), and a NAND2 18.4 um away costs 52 to 69 ps, while even a gate beside it costs 26 ps. The plan had put the intake under the image store's 30.7 ps.
     - serious
     - The specification puts the intake's read select beside the write select into the macros, where a fix must replace a level of logic with a spare that does its job and the fix together. No cluster place can make an added level fit there.
     - none; the specification's reach table
   * - S-3
     - The plan's delay rule, 16 ps plus 14 ps for every 10 um, came out 20% to 75% low on real nets, because it took one edge of the NAND2 and left out the slower rising edge, the driver's slew, the derate and the inverter that an AND-type term needs. ``pair_data_q[95]`` (80.5 ps) costs 93 to 97 ps at 30 um, and the miss entry state net ``_2202_`` (58.7 ps) keeps 10.4 ps with a NAND2 at 15.5 um and misses with a NOR2 or a NAND2 and an inverter.
     - serious
     - The specification now takes about 26 ps for the gate and 2.4 to 3.3 ps for each micrometre of distance from the library arcs of both edges with the derate, and gives the distance within which one gate fits for each class. An 80 ps class fits within about 19 um, not 30 um. The SLVT gates save 3 to 9 ps.
     - none; the review's delay model agreed with the timer to 0.2 ps
   * - S-4
     - One flop of each cluster, connected to the nearest flop's clock leaf and fed by the nearest flop on another leaf, failed hold at FF in 6 of 48 clusters and stayed under 8.7 ps in 15, at worst -22.6 ps. The cluster's ``HB1xp67`` adds 12 ps at FF.
     - moderate
     - Each cluster also holds an ``HB3xp67``, about 31 ps at FF, and the specification says that the capture leaf is chosen for its latency.
     - none yet; the next release's hold sign-off of a fix
   * - S-5
     - The nearest leaf net to a cluster is often behind a unit's clock gate (``clknet_leaf_44_u_image_store__01254_`` behind the image store's write gate), where a fix flop would be clocked only while that gate is enabled.
     - moderate
     - The specification says that a fix flop takes a leaf of its own clock and gate.
     - none yet
   * - S-6
     - The first insertion placed each cell at its own nearest free site, so clusters 13 and 24 were split into two groups about 40 um apart on either side of a bank, and the tie nets ran to 48.5 um with segments on M5 and M6. The cluster places came from medians, which can fall on a macro, and the plan read the macros as logic.
     - moderate
     - Seeds move to the unit's nearest placed cell, macros and taps are left out, each cluster moves to the nearest point with room for it, and the insertion fails if a cell lies more than 10 um from its cluster's point. Release 1.4's clusters lie within 4.3 um, and its tie nets are 19 um at most.
     - the insertion's cluster report and the own spare check (run R25)
   * - S-7
     - The detailed route of the first insertion rerouted 162 of release 1.3's nets beside the new cells, two clock leaf nets among them, while the plan said that every wire of release 1.3 stays. Connections and setup were unchanged.
     - minor
     - The specification says that no cell or connection of release 1.3 changes and that the router moves neighbouring wires. Sign-off's frozen check gives the count.
     - frozen check of psc-spare (run R25)
   * - S-8
     - The insertion does not measure congestion. No spare cell or tie wire lies in release 1.3's 1,088 overflowing gcells, but 1,065 of them are east of x = 150 um, where a fix's new wires would cross edges already over capacity.
     - moderate
     - The specification says that fixes there route on M4 to M7 over those gcells. No congestion figure is taken after the insertion, because its incremental global route stores none.
     - none
   * - S-9
     - ASAP7's LEFs hold no antenna rules and no diode cell, so neither the tie nets nor a later fix wire can be checked, and a metal-only change can never add a diode.
     - minor
     - Stated in the specification, with the BUFx2 for fix wires over 20 um.
     - none possible in this kit
   * - S-10
     - A fix flop with SE and SI tied stays outside scan, against full scan, and stitching it into a chain link brings back the hold case of row F-3.
     - moderate
     - The specification says that a fix flop joins the nearest link with SE from the nearest ``scan_en`` net, with a delay cell where the link's hold needs it, and that the scan shift check runs on the fixed layout.
     - none yet; the next release's scan shift check
   * - S-11
     - Equivalence had not been run with the spares present, which add 96 registers with open outputs.
     - minor
     - Sign-off's equivalence of psc-spare compares the final netlist with release 1.3's synthesized netlist.
     - equivalence check of psc-spare (run R25)
   * - S-12
     - The kinds cannot build a clock gate, a driver for a select of many loads (row F-1's has 50), more than two register or counter bits in one cluster, or an SLVT flop, and a constant high costs an inverter.
     - minor
     - Each cluster also holds a ``BUFx4f``. The other limits are listed in the specification, and no clock gate was added, because a spare gate with a tied clock is one more clock-tree change and a fix can take an existing gate's enable.
     - none
   * - S-13
     - Figures did not match the data: the spares took 2.8% of the free sites, not 7%, the clusters by unit added up to 49, the committed plan script did not give the build's cluster places, and its sample followed the DEF's order.
     - minor
     - The figures are taken again from run R25, and the sample is taken in order of place.
     - run R25
   * - V-1
     - Two full blocks that give one unit 20 of every 22 bus cycles, bound in turn at default credits returned within two cycles: the drain grants each image store macro to the lowest unit, the highest unit loses reads that it never makes up, its ring fills and the binds take 12.23 to 12.32 cycles each against 11. Random pairs and triples of full blocks within the rate's condition take up to 13.04.
     - serious
     - Release 1.5's drain grants each macro to the engine that read at the last edge first. Releases 1.0 to 1.4 keep the fault.
     - test ``workload`` (every stream of full blocks in turn held to 11 cycles a bind); ``make turn-stress`` (180 random streams at 11.000, 73 slower without the repair); run R28
   * - V-2
     - A prefetch of an uncached handle accepted one to three cycles before an invalidate of it takes its miss entry after the invalidate's mark, so its fill is installed and the next bind hits.
     - serious
     - In release 1.5 such a prefetch is dropped in the request register, the query register or the compare, and an entry taken at the mark's edge is marked as it is taken. Releases 1.0 to 1.4 keep the fault.
     - test ``invalidate``, 24 cases of a prefetch overtaken by one or two invalidates at spacings 1 to 12; run R28
   * - V-3
     - A bind older than an invalidate of its handle takes its miss entry after the invalidate's mark, unmarked. The bind waits for the fill and the held invalidate removes the copy after its read, so no outcome at the ports differs.
     - minor
     - Release 1.5 marks such an entry as it is taken, with the binds older than the invalidate as its joiners.
     - none at the ports; the review's ordering monitor, outside the repository, saw no violation in about 16,000 lookups
   * - V-4
     - The first text of the repair said that a drain engine restarts only after its ring runs empty or its write waits for a credit. An engine also stops when its next write arrives through the empty-queue path at the same edge or is still queued, and may then wait up to seven cycles with writes in its ring.
     - minor
     - The specification says that an engine stops whenever its next write is not yet readable, which happens only once its unit has caught up, so the loss adds to a backlog that it then reads without stopping.
     - ``make turn-stress``; the review's streams of up to five units at 11 writes, 280 of them at 11.000
   * - V-5
     - The first text of the repair said that a prefetch overtaken before it takes an entry is dropped. A prefetch whose entry is taken at the edge after the invalidate's acceptance is marked as it is taken, so its AXI read leaves and its fill is discarded.
     - minor
     - The interface says that the read of such a prefetch may or may not be issued and that its fill is never installed.
     - test ``invalidate``, the cases at spacing 3, which check the bind's miss and its own read
   * - V-6
     - ``cmd_busy`` falls for one cycle between a prefetch's tag compare and the edge that takes its miss entry, in every release, because no unit counts the registered allocation as busy.
     - minor
     - Release 1.6 (commit 7220334, run R31) counts the allocation register in the lookup's busy term, by a metal-only change with two spare cells. Releases 1.0 to 1.5 keep the fault, which the README's section Faults lists.
     - release 1.6's test ``invalidate``, a prefetch into an idle block checked after every edge, and its check in every test that nothing starts once ``cmd_busy`` is low; both fail on release 1.5's sources (run R30)
   * - V-7
     - An entry that a bind takes while two invalidates of its handle are held gets the binds older than either invalidate as its joiners, more than the specification's one invalidate. The extra binds are held by the older invalidate while the entry is in flight, so none can join.
     - minor
     - None.
     - none
   * - B-1
     - Every register of release 1.6 that holds a request, a fill or a write between its acceptance and its completion was listed with the busy term that covers it, for the same gap as V-6. None is uncovered, and every hand-over between units happens at one edge. A monitor bound to the RTL saw no cycle with ``cmd_busy`` low while anything was held in 62 runs of release 1.6 (1.85 million cycles), and found the V-6 gap in release 1.5.
     - note
     - None needed. The test patch's idle check holds the same rule at the ports in every test.
     - release 1.6's idle check in every test; the review's monitor, outside the repository
   * - B-2
     - After a cancelled install, the miss unit's fill output and beat registers keep a dead beat after the entry is freed, with ``cmd_busy`` low. No bank write comes from it, because no install is begun until the next install's selection clears them.
     - note
     - None. It is stale state, not held work.
     - none
   * - B-3
     - STALLS, and PREFETCHES for a prefetch accepted with the prefetch enable off, can change after ``cmd_busy`` falls. BINDS, HITS, MISSES, INVALIDATES and ERRORS were always final when it was low.
     - note
     - None. STALLS counts the parser's waiting, and the interface already says that such a prefetch does not raise ``cmd_busy``.
     - none
   * - B-4
     - The change of the final DEF is six pin connections, two new nets and four changed ones, with every component, place, master and special net as in release 1.5.
     - note
     - None.
     - frozen check of psc-busy (run R30)
   * - B-5
     - The new logic of ``busy_q`` rests on the polarity of the allocation register's output, which a reading of the netlist confirmed but the review's own equivalence runs did not decide.
     - note
     - Sign-off's two equivalence checks of psc-busy passed.
     - equivalence checks of psc-busy (run R30)
   * - B-6
     - The stage told the reset input of ``busy_q``'s NOR from the idle input without counting the inverters between it and the reset synchronizer, so an input carrying the inverted reset would also have passed.
     - minor
     - The stage now requires an even number of inverters and stops otherwise. With the rule inverted it stopped on release 1.5's layout, and with the rule as written it gives the same DEF as before.
     - the stage itself (run R31)
   * - B-7
     - The stage took the allocation register's QN as its inverted state without a check, and stopped if a buffer ever stood at ``busy_q``'s data pin.
     - minor
     - The stage steps over buffers at the data pin. Polarity rests on synthesis keeping register polarity, and sign-off's equivalence checks prove the result.
     - equivalence checks of psc-busy (runs R30 and R31)
   * - B-8
     - The BUFx2 stands beside the allocation register's nearest load, so the new wire of about 30 um runs from it to the AND2, and the BUFx2 beside the AND2 stays unused.
     - note
     - None. The buffer keeps the new wire off the register's net, which is what the spare plan's rule is for.
     - none
   * - B-9
     - A release 1.6 target runs release 1.5's build first, and its spare stage ran again in the working tree after a script of it changed, so release 1.6 started from a rebuilt release 1.5 and not from the files of run R29.
     - minor
     - The cluster places are now rewritten only when they change. Release 1.5's layout rebuilds exactly at a pinned thread count (run R29), and run R31 builds both releases from a clean checkout.
     - run R31
   * - B-10
     - The frozen check's reason and a Makefile comment named one spare AND2, but a BUFx2 is connected as well.
     - minor
     - Both name the two spares.
     - none
   * - B-11
     - Test ``invalidate`` with seed 102 fails ("set 30 does not hold four fresh handles") on release 1.6 and in the same way on release 1.5 with its own testbench. Seeds 123 and 308 fail so too.
     - note
     - None in this change, which does not cause it. The bench's seeds pass. It is listed in the README.
     - none
   * - B-12
     - Cluster 12 has no AND2 left and cluster 05 no BUFx2, and the nearest unused BUFx2 lies up to 36.3 um from cells of ``u_lookup`` and ``u_miss``.
     - note
     - The spare check bounds the reach of the plan as placed and reports the reach of the unused spares. The README lists it.
     - own spare check (run R30)

Directed cases of the pipeline model
------------------------------------

The cases of rows M-3 to M-7 drive the events of each counterexample at the ports, in the cycles in which the model found them to meet.
The testbench plans the edge at which each request is accepted, holds the last beat of a fetch until its own planned edge, and checks that the design took both at those edges.
Each case is stepped over the edges around the meeting edge, and the step at which the events meet is told apart at the ports by a count of AXI reads, the cycle of an AXI read, the HITS and MISSES counters or a handle lost from a full set.
The meeting edges are those of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Meeting edge
   * - ``error_fill_at_lookup``
     - Last beat of the error fill two edges after the acceptance of a bind that goes straight to the lookup
   * - ``error_fill_at_probe``
     - Last beat of the error fill three edges after the acceptance of a bind queued behind a waiting one
   * - ``marked_fill_at_lookup``
     - Invalidate one edge after the bind, so that the fetch is marked as the bind compares. The last beat is stepped from two edges before the bind to three after it.
   * - ``install_start_at_lookup``
     - Last beat of the fill at the edge that accepts the hit bind
   * - ``install_finish_at_lookup``
     - Bind accepted 19 edges after the last beat, as the install's last bank write lands, so that the tag write meets its compare. Its first unit write comes 3 edges later than a hit's.
   * - ``invalidate_during_install``
     - Invalidate accepted from 2 to 19 edges after the last beat, which places its mark on each edge from the install's first to its tag write


Mutant survivors
----------------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and needs 26 and 14 of them caught.
On the frozen RTL with the testbench as it stood, the draw left the seven survivors below.
Each new test was first seen to fail on a copy of the RTL, kept outside the repository, that carried the survivor's change by hand, and the check was then run again on the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 14 16 25 38

   * - Mutant
     - Module
     - Line or signal
     - Change
     - Answer
   * - 3
     - ``psc_image_store``
     - line 260, ``waiting``
     - The check that unit 4's next write still waits in slot 2 of its macro's queue stuck at 0
     - Caught by test ``records``, case ``queued_write``. For every unit and every queue slot, a write waits two slots behind the head of its macro's queue while the unit's engine is idle, and it must reach the unit with its own value.
   * - 21
     - ``psc_image_store``
     - line 260, ``waiting``
     - The same check for unit 6 in slot 4 stuck at 0
     - Caught by the same case. The two writes ahead in the queue belong to units whose engines are kept busy in that cycle, because a lower unit that reads the macro in the same cycle wins its read port and hides the early read.
   * - 9
     - ``psc_config``
     - line 191, ``read_value``
     - Bit 1 of ``ring_address`` inverted in the compare with 0x19, the high half of INVALIDATES
     - Caught by test ``ring``. Invalidates of an uncached handle carry INVALIDATES into its high half, which must then read 1. Prefetches with the prefetch enable off carry PREFETCHES at the same time.
   * - 97
     - ``psc_lookup``
     - line 644, ``hold_way_next``
     - The hold that a bind takes when it joins a fill in the middle of its install stuck off
     - Caught by test ``deadlock``, case ``hold_through_install``. A second fill of the set is installed before the bind looks up again, and hits on two other ways leave the bind's way the pseudo-LRU choice. The bind must hit with one AXI read, as the Specification's Cache protocol section gives for the fill of the bind looked up next.
   * - 106
     - ``psc_lookup``
     - line 222, ``banks_idle``
     - The term that lets the next lookup read the banks while pair 6 is taken stuck at 0
     - Caught by test ``records``, case ``short_block_rate``. Back-to-back hits of blocks that end at dwords 36 and 47 must take 10 cycles a bind, and take 11 with the mutant.
   * - 16
     - ``psc_clock_gate`` of ``u_drain.u_read_gate``
     - line 9, pin SE
     - Test enable stuck at 1
     - No test can catch it. The drain's read clock then runs in every cycle, and each flop and macro read behind it holds its value in the added cycles, because with no write held, in flight, readable or on a bus its next state is its present state. Only a measure of clock activity could tell it apart, and no run of the testbench makes one.
   * - 91
     - ``psc_image_store``
     - line 89, ``write_need``
     - ``|queue_busy`` stuck at 1
     - No test can catch it, for the same reason. The image store's write clock then runs in every cycle, and with no lane, intake entry or queued write, no flop or macro behind it changes.

The equivalence of mutants 16 and 91 rests on reading the RTL.
The sign-off's own proof of each stopped at its time limit without an answer, and no longer proof was run.

.. list-table:: Mutant check, ``signoff run signoff/psc.toml --only mutants -j 4``
   :header-rows: 1

   * - Testbench
     - All modules
     - Control logic
     - Survivors
   * - Before the new cases
     - 26 of 30
     - 17 of 20
     - 3, 9, 16, 21, 91, 97, 106
   * - With the new cases
     - 29 of 30
     - 19 of 20
     - 16, 91

Mutant 6, a credit counter's return stuck off, was caught in each of the three runs of the check, by a failure of test ``deadlock`` before the new cases, and after them once as a hang of test ``reset`` with seed 12 and once by a failure of test ``reset`` with seed 4.
Test ``reset`` with seed 12 reports its first failure within 6,000 cycles but goes on to the watchdog, and the check stops it at its time limit.

The high halves of BINDS, HITS, MISSES and ERRORS, which this draw did not pick, are read only below their carry.
Carrying BINDS and HITS takes 65,536 hit binds, about 400,000 cycles at six cycles each, and MISSES and ERRORS take as many fetches, over 1,000,000 cycles, which would multiply the time of the runs, so they were left out.
