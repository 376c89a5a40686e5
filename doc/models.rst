Protocol models
===============

The cache protocol of ``psc`` is checked in two Murphi models, which Rumur turns into C checkers that visit every reachable state.
The message model (``model/messages.m``) treats the units as agents that exchange messages.
The pipeline model (``model/pipeline.m``) follows the lookup, miss and read path cycle by cycle, with every table that the protocol reads and writes, and with the RTL's stalls and retire state.
A third check (``model/queue.c``) searches every way in which the image store's write queues can fill.
Both models check the rules that the Interface document gives in its sections Ordering rules, Bind, prefetch and invalidate, and AXI4 read master, and the mechanism that the Specification gives in its sections Units, Hit pipeline and Cache protocol.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler.
From the repository root, run:

.. code-block:: sh

   make -C model

Each model is turned into C, compiled with ``-O2 -mcx16`` and run with four threads and a limit of 300 s.
A model run must finish within five minutes, so every run below, the queue search and each counterexample included, has that limit, and a run aborted at the limit fails.
The queue search is compiled with ``-O2`` and run with the RTL's six lanes and queues of six entries.
A line per model reports PASS or FAIL, and the target exits non-zero when a model reports an error, misses a cover, fails to build or is aborted at the limit, or when the queue search finds a full queue.
The default run also checks the pipeline model with the mark of releases 1.0 to 1.4 (variant ``overtaken-unmarked``, see Counterexamples), which must fail.
Its line reports REPRODUCED when the expected error appears, which counts as a pass, and MISSING otherwise, which fails the target.
Generated C, checkers and logs go to ``build/model/``.

Two further targets are not part of the default run:

* ``make -C model counterexamples`` runs each rule as first written (see Counterexamples) on one thread, so that Rumur reports the shortest trace, and checks that the expected error appears.
  It also runs the queue search with queues of five entries, which must find a full queue.
  All ten reproduced, in 5 min 59 s in all, most of it generating and compiling the checkers.
  The longest check, ``probe-when-held``, took 32 s, and each line gives the states and seconds of its check.
* ``make -C model pipeline-liveness`` runs a smaller pipeline model with the liveness property added, with the same limit of 300 s (see Liveness run).
  It stays out of the default run, which it would lengthen by over two minutes, and which checks the pipeline for states without progress instead.

Size
----

Both models hold one set, the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Models
   * - Handles in the set
     - any
     - 3
   * - Ways
     - 4
     - 2
   * - Miss entries
     - 4
     - 2
   * - Binds
     - 8 in flight
     - 3 in a run
   * - Invalidates
     - 2 held
     - 1 in a run
   * - Prefetches
     - any
     - 1 in a run
   * - Word pairs read per bind
     - 8
     - 2 (pipeline model)

The request counts are totals for a run, and the environment may send them in any order and at any time, except in the liveness run, which bounds when the prefetch and the invalidate may come (see Liveness run).
Three binds are needed because one counterexample (hold-for-any-waiter below) needs an oldest bind and two younger binds holding both ways.

Results
-------

These figures were measured on this machine (15 cores) with the models as checked in.
``make -C model``, ``make -C model pipeline-liveness`` and ``make -C model counterexamples`` ran one after another, while flow and sign-off jobs kept the load average near 11.
The models ran on four threads and the variant on one.
Check time is the checker's own run, from the status line that each target prints.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Check time
     - Result
   * - ``messages``
     - 2,839,246
     - 12,026,586
     - 95 s
     - pass
   * - ``pipeline``
     - 3,478,522
     - 10,167,835
     - 72 s
     - pass
   * - ``overtaken-unmarked``
     - 57,593
     - 80,932
     - 2 s
     - fails as expected, with the error of the ordering rule
   * - ``pipeline-liveness``
     - 1,124,257
     - 3,177,053
     - 151 s
     - pass, on the smaller model of the Liveness run
   * - ``queue``
     - 19,857
     - 
     - 10 s
     - pass, deepest queue 6 entries

``make -C model`` took 4 min 21 s in all, generation and compilation included.
The mark of the Pipeline model section added states to both pipeline runs, as the table below shows for runs on this machine.
The figures before it are the last ones recorded for that model, except the pipeline's check time, which was measured again on the same day as the new one.
The liveness run's 206 s before were taken beside the default run, so the two times compare only roughly.

.. list-table::
   :header-rows: 1

   * - Run
     - States before
     - States now
     - Check time before
     - Check time now
   * - ``pipeline``
     - 3,185,470
     - 3,478,522
     - 65 s
     - 72 s
   * - ``pipeline-liveness``
     - 1,060,262
     - 1,124,257
     - 206 s
     - 151 s

Every cover of both models was reached, so the runs saw, among others, a marked fill awaited by a bind older than its invalidate, a fill waiting while every way was held, a third bind's probe fill waiting while two other binds held both ways, an error fill reaching its bind through a probe, two binds holding ways, the next lookup overlapping the last pair, a lookup that compares while an install of its handle may write its tag, a bind looked up again after its entry retired, and a prefetch of the invalidated handle overtaken by the mark.
Before the pipeline model took the RTL's timing, it checked the first specification's waits, in which no entry was freed and no install finished while a lookup compared, and passed at 1,547,761 states.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - How it is made
   * - Ownership
     - A bind records the copy that its first read returns, and every later read must return the same copy from a way that has not been rewritten or removed since. A lookup must never find two valid ways with its handle.
   * - Order of invalidates
     - A bind accepted after an invalidate must never hit, join or read a copy fetched for a prefetch or bind accepted before that invalidate. The pipeline model checks the hit and the join in the invariant "a bind younger than the invalidate never hits or joins a copy requested before it".
   * - Data
     - The copy that a bind reads must be of its own handle, and its memory version must be at least the one current when the bind was accepted.
   * - Order
     - Binds complete in acceptance order.
   * - Holds
     - At most two binds hold ways, and an invalidate never removes a held way.
   * - Tables
     - In the pipeline model, a waiting bind must name a busy entry that waits for it, and a bind's link must name a busy entry of its handle.
   * - Deadlock
     - The message model checks the liveness property that every accepted bind completes, which Rumur proves by showing that a state with every bind complete is reachable from every state. It also reports any state in which no rule can fire before the run is over. The pipeline model reports an error when an idle cycle changes nothing while work is pending and no fetch is outstanding, and its liveness run checks the property on the smaller model of the Liveness run.

Memory is modelled by a version per handle.
An invalidate changes its handle's memory when it is accepted, and a fill returns any version between the one current when its read address was sent and the one current at its last beat.

Message model
-------------

The agents are the scoreboard, the lookup (tags, valid bits, holds and miss entries, which the hardware reads in one cycle), the fabric and the reader.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Message
     - From
     - To
     - Meaning
   * - Probe
     - scoreboard
     - lookup
     - Acceptance probe of a bind, in acceptance order with prefetches and marks
   * - Prefetch
     - scoreboard
     - lookup
     - Prefetch accepted
   * - Mark
     - scoreboard
     - lookup
     - Invalidate accepted, which marks the fetches in flight for its handle
   * - Lookup
     - scoreboard
     - lookup
     - In-order lookup of a bind
   * - Remove
     - scoreboard
     - lookup
     - Held invalidate takes effect
   * - Read address
     - lookup
     - fabric
     - Fetch on the entry's ID
   * - Fill
     - fabric
     - lookup
     - All beats of one fetch, with the memory version and an error flag
   * - Start, Empty
     - lookup
     - reader
     - The bind may read its way, or completes with no writes
   * - End
     - reader
     - lookup
     - Last read, after which the lookup releases the holds and reports the bind done

Installs and discards are steps of the lookup agent on a returned fill, with the victim chosen freely among the unheld ways.
The reader makes a first and a last read as separate steps, so that an install or a removal between them is seen.
A message that the receiving state does not expect is an error: a fill for an entry that is not fetching, a read address on an ID still outstanding, a start for a bind out of order, an end for a bind that has not read, a completion for a bind that was not looked up, and a second waiter for one fill.

Pipeline model
--------------

One rule is one clock edge.
Before each edge a rule latches the requests for that edge, which may be any mix of an invalidate, a bind and a prefetch, taken in that order at the edge.
The clock rule then chooses whether a fill returns and with which version and error, whether the aligner takes its pair, which unheld way an install that starts will replace, and whether an install in progress takes a further cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - What the model does
   * - E0
     - The bind enters the scoreboard with a pending probe, unless an invalidate of its handle holds it.
   * - E1
     - The oldest queued bind is loaded into the lookup register when every older bind has completed or is being read, and no held invalidate of its handle is older. Its pending probe is dropped.
   * - E2
     - The tag macros and data banks of every way are sampled.
   * - E3
     - The sampled tags are compared with the valid bits. A hit holds the way and lands pair 0 from the sample if the aligner register is free, or waits for it. A miss joins an entry of its handle (an unmarked one first, a marked one only if the bind is older than the invalidate) or takes a free entry. A bind failed by an error fill is presented as an empty pair.

The tables are the valid bits, the tag words, the bank contents, the way holds, the miss entries with their marks, waiters and fills, the scoreboard with each bind's probe flag and link, the held invalidate with its pending mark, the lookup register with its samples, the prefetch probe register, the probe compare register and the aligner register.
The tag port serves, in this order, the lookup's address cycle, an install's tag write, an invalidate taking effect, the prefetch probe and the oldest pending bind probe.
A probe compares in the cycle after its sample.
It links its bind to an entry that the bind may join, or takes a free entry when that leaves one free.
At most one entry is allocated a cycle, the lookup before a probe.
An install starts by clearing the victim's valid bit with its first beat and finishes by writing the tag and setting the valid bit, one install at a time.
An entry that ends, by that tag write, a discard or an error, retires for one cycle, in which nothing matches or joins it, and is free at the next edge.
At that edge its waiter is loaded into the lookup register again, or presented as an empty pair after an error, and the binds linked to it are released or failed.
A bind that joins an entry whose install has begun holds the install's way.
The stalls are those of the RTL, as the Specification states them in its section Cache protocol:

* an install does not start while the lookup compares (E2 to E3)
* an install's tag write waits while the lookup addresses the macros (E1 to E2)
* the aligner may stall for any number of cycles
* the prefetch ready stays low while a prefetch waits for its probe

An install may start while the lookup addresses the macros, since the compare sees the valid bit cleared, and the model allows it in the cycle after a hit too, where the RTL waits for the pseudo-LRU update, so the model covers more orders than the RTL takes.

A prefetch passes four stages of the RTL between its acceptance and its miss entry, and an invalidate accepted meanwhile can overtake it.
The model keeps the stages in which it can wait, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL stage
     - Model
   * - Request register and query register
     - Prefetch probe register, from the acceptance edge until the tag port serves it
   * - Compare
     - Probe compare register, for the cycle after the sample
   * - Registered allocation
     - None. The entry is taken at the compare's edge.
   * - Live miss entry
     - Entry in its fetch state

An invalidate holds the binds of its handle from its acceptance edge.
Its mark is made at the next edge, as in the RTL, and marks only the entries that were live before that edge.
The invalidate takes effect at the edge after the mark at the earliest.
A fetch counts as requested before the invalidate when its prefetch or bind was accepted before it, whatever the edge at which its entry is taken.
Its fill returns the memory version of the edge at which the entry was taken or a later one.

The constant ``MARK_AT_TAKE`` at the top of the model selects the rule.
Releases 1.0 to 1.4 have the rule of ``false``, in which an entry taken at or after the mark's edge is never marked.
So a prefetch accepted before the invalidate that is still in the prefetch probe register or the probe compare at the mark takes an unmarked entry.
Release 1.5 has the rule of ``true``, which the model as checked in uses, and which the Specification gives in its section Cache protocol, paragraph Invalidates:

* A prefetch of the handle that was accepted before the invalidate and is in the prefetch probe register or the probe compare at the mark's edge is dropped there. A prefetch accepted at the invalidate's own edge is younger and stays.
* An entry taken at the mark's edge is marked as it is taken.
* An entry that a bind older than the held invalidate takes later for the invalidate's handle is marked as it is taken.

The binds older than the invalidate may join an entry marked in these ways, as they may join any marked entry.

Liveness run
------------

Before the mark moved to the edge after the invalidate's acceptance, the pipeline model with the liveness property took 584 s at full size, and 519 s in an earlier record, past the limit of five minutes.
Its search took 82 s of that on four threads.
The rest is Rumur's final pass, which proves the property state by state on one thread, however many threads the search has, so its time grows with the number of states.
The move added states, so the full-size run was not tried again.

The liveness run therefore checks a smaller model, and it cuts when requests may come, not the sizes.
Two constants at the top of the pipeline model, ``PREFETCH_BY_BIND`` and ``INVALIDATE_BY_BIND``, name the latest bind that the prefetch and the invalidate may come with: each is presented only while at most that many binds have been accepted.
The model as checked in sets both to ``BINDS``, which bounds nothing, so the safety run is not cut.
Adding the constants left its state count as it was.
The liveness run sets them to 0 and 2, so the prefetch comes with B0 at the latest and the invalidate with B2 at the latest.
Handles, ways, entries, binds, pairs and request counts keep the sizes of the Size section.
The run has 1,124,257 states and took 151 s, half the limit.

What the cut leaves out.
The liveness run no longer reaches an order in which the prefetch is accepted after the edge that accepts B0, or the invalidate after the edge that accepts B2.
So no prefetch arrives after B0's edge, when binds are already queued, in flight or complete, and every invalidate comes before B2 or with it: none comes after all three binds, so none finds every bind older.
The prefetch's probe, fetch and fill still happen at any later edge, since its probe waits for the tag port and the fabric returns its fill at any edge, but the cases that need a late prefetch thin out.
The cover "a prefetch waits for the tag port" is hit in 60 states against 90,388 at full size, the cover "the mark overtakes a prefetch of its handle" in 46 against 27,523, and the cover "a marked fill waits for a bind older than the invalidate" in 64,905 against 223,528.
The liveness property is proved only inside this window.
A cycle in which work moves but a bind never completes, and which needs a late prefetch or an invalidate after the last bind, would not be found.
Outside the window the full-size safety run still searches every state for errors and for an idle cycle that changes nothing while work is pending and no fetch is outstanding, and the message model checks the liveness property at full size, but no run checks the liveness property on the pipeline's cycles there.

Why the remaining model still covers the cases this document lists.
It keeps three handles and three binds, the sizes that the Size section needs, and every cover of the pipeline model is still hit in the liveness run, with 392 states for "a third bind's probe fill waits while two other binds hold both ways".
Every pipeline trace under Counterexamples has the prefetch at or before B0 and the invalidate at or before B2, so each fits the window.
Each of the seven pipeline variants, run on the smaller model on one thread, still gave its expected error with a trace as long as at full size.
Four gave the same trace, ``overtaken-unmarked`` among them.
For ``discard-in-compare``, ``finish-in-compare`` and ``free-in-probe-compare`` Rumur reported the same trace without the invalidate, which plays no part in them.
These seven runs are not part of ``make -C model counterexamples``, which runs the variants at full size.

Other cuts were measured, on the model before the mark moved, and not taken.
Two handles gave 1,242,225 states and a liveness run of 200 s, but never reach a fill waiting while both ways hold two other handles, nor the third bind's probe fill above.
Two binds gave 206,255 states and also miss that cover.
No prefetch gave 187,421 states and leaves the prefetch out.
One word pair per bind still gave about 2.75 million states, too many.
Bounding the prefetch alone, with the invalidate free, gave 1,360,073 states and 278 s, too close to the limit.

Counterexamples
---------------

Each rule as first written is kept behind a constant at the top of its model, so that ``make -C model counterexamples`` reproduces the trace.
The variant ``overtaken-unmarked`` is the mark of releases 1.0 to 1.4, which the default run checks as well.
X, Y and Z are handles of one set, B0 to B2 are binds in acceptance order, P is the prefetch and I the invalidate.
Each trace below is to be run as a directed test in the top-level testbench, with the AXI return timing steered so that the events meet in the cycles given.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Variant
     - Model
     - Rule as first written
     - Rule that fixes it
   * - ``probe-when-held``
     - messages
     - A bind's probe may take the last free entry, and a bind held by an invalidate probes like any other.
     - A bind held by an invalidate of its handle does not probe, and no probe takes the last free entry.
   * - ``hold-for-any-waiter``
     - messages
     - A fill holds its way at install for any bind that waits for it, a probed one included.
     - Only the fill for the bind looked up next holds its way. Other fills install unheld.
   * - ``discard-in-compare``
     - pipeline
     - A marked or error fill with no waiter is discarded in any cycle, and its entry is free at once.
     - An entry that ends retires for one cycle, so a bind that joins it at that edge sees the end. The first specification kept every free out of the lookup's compare cycle instead.
   * - ``start-in-compare``
     - pipeline
     - An install may start in any cycle in which the lookup does not address the macros.
     - An install does not start in the lookup's compare cycle.
   * - ``finish-in-compare``
     - pipeline
     - An install may finish in any cycle in which the lookup does not address the macros, and its entry is free at once.
     - An install's entry retires for one cycle after the tag write, so a bind that joins it at that edge looks up again. The first specification kept the tag write out of the lookup's compare cycle instead.
   * - ``finish-ignores-mark``
     - pipeline
     - Whether a fill is installed is decided when its install starts.
     - An install whose entry was marked since, with no older bind waiting, leaves the valid bit clear.
   * - ``free-in-probe-compare``
     - pipeline
     - An entry may be freed in a cycle in which a bind's probe compares, and is free at once.
     - An entry that ends retires for one cycle, and a link made at that edge takes its outcome. The first specification kept every free out of a probe's compare cycle instead.
   * - ``release-at-finish``
     - pipeline
     - The RTL's stalls, with an entry free at the edge at which it ends.
     - The retire state.
   * - ``overtaken-unmarked``
     - pipeline
     - Releases 1.0 to 1.4. The mark covers only the entries live at its edge, and an entry taken at that edge or later is unmarked.
     - Release 1.5. A prefetch that the mark overtakes is dropped, and an entry taken at the mark's edge, or later for a bind older than the held invalidate, is marked as it is taken.

probe-when-held
   B0, B1 and B2 all bind X, and I of X is accepted between B1 and B2.
   B0's probe fetches X.
   I marks that fetch.
   B2's probe, younger than I, finds X uncached and only the marked entry, which it may not join, so it fetches X again into the last free entry.
   B0's lookup misses and joins the marked fetch.
   The second fetch returns first, has no waiter and is installed unheld into way 0, and the marked fetch is installed into way 1, held for B0.
   B1, older than I and therefore not held, is looked up and hits X in both ways (error "lookup hits two copies of one handle").
   With two entries, either half of the fix removes this trace (a run with only the probe rule for held binds passed at 4,152,680 states, and one with only the last-entry rule passed at 2,888,053).
   With four entries the marked fetch and a second fetch fit beside a free entry, so the rule for held binds is needed there as well.
   That case was not run.

hold-for-any-waiter
   P of Y is accepted, then B0 of X, B1 of Y and B2 of Z.
   P fetches Y, and B1's probe joins that fetch and is recorded as waiting for it.
   Y is installed into way 0 and held for B1.
   B2's probe fetches Z and waits for it.
   B0 is looked up, misses and fetches X.
   Z is installed into way 1 and held for B2.
   X then returns and finds both ways held by younger binds, which read only after B0, so nothing can move (error "deadlock").
   Two binds cannot reach this state, since one younger bind holds at most one of the two ways.

discard-in-compare
   P fetches X, then B0 and B1 of X are accepted.
   The fill of X returns with an error at the edge at which B0 samples the tags, and I of X and B2 of X are accepted at that edge but play no part.
   In B0's compare cycle B0 joins the entry, and at the same edge the error fill is discarded.
   B0 then waits for an entry that no longer exists (error "a waiting bind names a busy entry that waits for it").
   A marked fill with no waiter fails in the same way with a trace of the same length, which a run without error fills gave: I is accepted one edge earlier, its mark meets the fill's return, and B0, older than I, joins the marked entry as it is discarded.

start-in-compare
   B0 of X and P of X are accepted together, B0 joins the prefetch's fetch, and X is installed into way 0 and read by B0.
   B1 of X is accepted, then I of Z with B2 of Y, and B2's probe fetches Y.
   B1 samples way 0 at E2 at the edge at which B0 completes and releases way 0, and the fill of Y returns at that edge.
   In B1's compare cycle the install of Y starts and chooses way 0, which no bind holds yet, while the compare hits way 0 and lands pair 0 from the sample.
   From E3 B1 holds a way whose valid bit is clear and whose banks are being rewritten, and its next pair comes from Y's install (error "ownership: way rewritten while its bind reads").

finish-in-compare
   P of X is accepted and fetches X.
   B0 of X is accepted at the edge at which the fill returns, and B1 of X follows.
   The install starts at the edge at which B0 enters E1, clearing way 0's valid bit.
   B0 samples way 0 while it is written and misses, and in its compare cycle it joins the installing entry.
   At the same edge the install writes the tag, sets the valid bit and frees the entry without seeing the waiter, so B0 waits for nothing (error "a waiting bind names a busy entry that waits for it").
   I of X and B2 of X are accepted at the edge at which B0 samples the tags (E2) and play no part.

finish-ignores-mark
   P fetches X and the fill returns.
   I of X and B0 of X are accepted at the edge at which the fill returns, so the mark arrives at the edge at which the install starts, after the decision to install.
   The install takes a further cycle, and I, which has no older bind to wait for, takes effect while the way's valid bit is clear, so it removes nothing.
   The install then sets the valid bit of a copy fetched before I, and B0 hits it (error "data: bind reads memory older than its invalidate").

free-in-probe-compare
   B0 of X and P of X are accepted together, then B1 of X, then I of X with B2 of X.
   P fetches X and B0 misses and joins that fetch.
   The fill returns with an error at the edge at which B1's probe samples the tags.
   In the next cycle B1's probe links B1 to the entry, and at the same edge the error fill is discarded, B0 is given an empty pair, and the entry is freed.
   B1's link then names a free entry (error "every link names a busy entry of the bind's handle"), which a later fetch of another handle may take, so that B1 could be failed by another handle's error.
   With the retire state the entry is still busy when B1's link arrives, and the link takes the error at once.

release-at-finish
   I, B0 and P of X are accepted at one edge, so P is younger than I and its fetch counts as requested after it.
   B1 and B2 of X follow, and I, with no older bind, takes effect at the edge at which P's fetch is allocated.
   The fill returns as B0 enters E1.
   Its install starts while B0 addresses the macros, which the RTL allows, and clears way 0's valid bit, so B0 misses and joins the installing entry in its compare cycle.
   At the same edge the tag write frees the entry without seeing the waiter (error "a waiting bind names a busy entry that waits for it").
   This is the trace of ``finish-in-compare``, one edge shorter, and it is the case that the RTL meets.
   In the RTL the entry retires at that edge instead, and B0 sees it retire, is looked up again and hits the way that the install held for it.

overtaken-unmarked
   The edges are counted from reset.

   1. P of X is accepted and waits in the prefetch probe register.
   2. I of X and B0 of X are accepted, and P samples the tags.
   3. The mark finds no live entry of X, and P's compare takes entry 0 unmarked, for a fetch requested before I.
   4. I, with no older bind, takes effect and finds nothing to remove.
   5. B0 is loaded into the lookup register (E1).
   6. B0 samples the tags (E2).
   7. B0 misses and joins entry 0 (error "a bind younger than the invalidate never hits or joins a copy requested before it").

   B1 and B2 of X are accepted at edges 3 and 4 and play no part.
   The fill would be installed and held for B0, which would read the block fetched for P, and had the install come before B0's lookup, B0 would have hit it, the fault as the RTL shows it.
   With the rule of release 1.5, P is dropped in its compare at edge 3, and B0 misses and fetches X itself.
   In the RTL a prefetch accepted one to three cycles before the invalidate takes its entry after the mark.
   The model takes the entry two edges after the prefetch's acceptance at the earliest, so the window there is one cycle, longer while the tag port is busy.
   A run with the drop of the prefetch alone, and no entry marked as it is taken, also passed, at 3,573,571 states, so the model does not show that the two marks made as entries are taken are needed.
   The first of them covers a prefetch in the RTL's allocation register at the mark, a stage that the model leaves out.
   The second covers a bind older than the invalidate, which waits for the fill and reads it before the held invalidate removes it.

Decisions
---------

The models had to settle these points, which the documents left open or which follow from the fixes above:

* Only the bind looked up next waits for a fill. A probe links its bind to an entry without waiting for it, and the link is used only to deliver an error fill.
* An error fill is discarded when it returns. Its entry retires, the bind waiting at its lookup gets an empty pair at the next edge, and every other linked bind is presented as an empty pair at its own lookup.
* A fill with no waiter that finds every way held stays in the fill buffer, except a prefetch fill, which is dropped.
* A bind joins an unmarked entry of its handle in preference to a marked one.
* A bind held by an invalidate when it is accepted never probes, even after the invalidate has taken effect.
* Because no probe takes the last free entry, the in-order lookup always finds a free entry when it needs one. Both models report an error if it does not, and no run did. In the models the outcome that binds wait for an entry in acceptance order, from the row "Every miss entry busy" of the Interface document's ordering rules, never arises.
* If a bind could wait for a free entry, it would have to look again for an entry of its handle when one frees, because a younger probe can start one meanwhile. The message model showed two copies of one handle when a bind that had waited took a new entry without looking again.
* An invalidate marks the fetches in flight for its handle, and when it takes effect it clears every valid way of its handle. In the message model the mark is a message in acceptance order with the probes and prefetches, so no request overtakes it. In the pipeline model the mark is made at the edge after the invalidate's acceptance, as in the RTL, and a fetch counts as requested after the invalidate only when its prefetch or bind was accepted at the invalidate's edge or later.
* In the message model the scoreboard learns that a bind is complete only after its holds are released, so a removal never meets a held way.
* The victim is any unheld way, which covers the pseudo-LRU choice, and one install runs at a time.
* One entry is allocated a cycle, the lookup's before a probe's, and a prefetch that loses is dropped.

Write queue search
------------------

Each image store macro has a write queue of max(4, ``LANES``) entries, which writes its head into the macro in every cycle in which it holds an entry.
The expander stalls when a lane cycle would put more writes into a queue than it has room for.
Unit u's k-th write goes to macro (k + u) mod 8, so a unit reaches one macro at most once in any eight of its writes.
The search follows one macro and, for each unit, the number of writes that the unit makes before its next write to that macro.
It starts from an empty queue with the units in every alignment and tries every split of up to ``LANES`` writes over the units in each lane cycle.
Real traffic is narrower, because each record of a block starts with a header that takes a lane and writes nothing, so the search covers more than the ports can drive.

With six lanes and six entries no lane cycle finds its queue full, and the deepest queue holds six entries, reached when six units meet in the macro and the other two follow in the next lane cycle.
The same result follows from counting.
From the edge at which a queue was last empty, n lane cycles can bring it at most (6n + 56) / 8 writes, since each of the eight units brings one and every further one costs that unit eight writes, while the queue writes n of them.
A full queue needs n + 7.
With five entries the search finds the queue full at once, when six units meet in the macro, and this is its bad case in ``make -C model counterexamples``.
At four lanes and four entries, the size at which review row DR-1 sized the queues, it finds the queue full in the second lane cycle.

What the models leave out
-------------------------

* Four ways, four entries and 32 sets. Bank sharing between sets, which makes an install wait for the reading bind's way in another set, is not modelled.
* A full scoreboard (eight binds) and two held invalidates, so ``cmd_bind_ready`` and ``cmd_inv_ready`` falling, and the order between two invalidates, are unchecked.
* Beats. A fill is one event, and beats of different IDs interleaving is not modelled.
* The read address channel's ready, which is taken as always high.
* The cycle after a hit, in which the RTL starts no install while the pseudo-LRU bits are updated. The model lets an install start there.
* Resets, the enable and prefetch enable bits, the error counter, the expander, image store, drain and ring.
* Memory changed without an invalidate.
* Livelock in the pipeline model, except in the optional ``pipeline-liveness`` run, which checks it only for the request orders of its window (see Liveness run).
* The RTL's registered allocation, and the split between its request and query registers. The pipeline model takes an entry at the compare's edge, one edge earlier than the RTL, so no prefetch is in that stage at the mark, and the release 1.5 mark of an entry taken at the mark's edge is checked only for binds' entries.
* The two edges that a held invalidate spends in the RTL's query register and tag read before it takes effect. The pipeline model lets it take effect at the edge after its mark, which covers more orders than the RTL takes.
