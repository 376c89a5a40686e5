--- a/rtl/psc.sv
+++ b/rtl/psc.sv
@@ -157,6 +157,8 @@
   logic [39:0]  mark_block;
   logic [7:0]   mark_mask;
   logic [7:0]   release_mask;
+  logic         link_mark;
+  logic [7:0]   link_join;
   logic         next_wait_valid;
   logic [1:0]   next_wait_entry;
 
@@ -254,6 +256,8 @@
     .mark_block               (mark_block),
     .mark_mask                (mark_mask),
     .release_mask             (release_mask),
+    .link_mark                (link_mark),
+    .link_join                (link_join),
     .binds_in_flight          (binds_in_flight),
     .invalidates_held         (invalidates_held),
     .scoreboard_busy          (scoreboard_busy)
@@ -283,6 +287,8 @@
     .invalidate_take          (invalidate_take),
     .invalidate_effect         (invalidate_effect),
     .invalidate_effect_index   (invalidate_effect_index),
+    .mark_valid               (mark_valid),
+    .mark_block               (mark_block),
     .compare_block            (compare_block),
     .compare_slot             (compare_slot),
     .entry_free               (entry_free),
@@ -350,10 +356,13 @@
     .allocate_valid     (allocate_valid),
     .allocate_entry     (allocate_entry),
     .allocate_block     (allocate_block),
+    .allocate_link      (link_set),
     .mark_valid         (mark_valid),
     .mark_block         (mark_block),
     .mark_mask          (mark_mask),
     .release_mask       (release_mask),
+    .link_mark          (link_mark),
+    .link_join          (link_join),
     .entry_waiter       (entry_waiter),
     .next_wait_valid    (next_wait_valid),
     .next_wait_entry    (next_wait_entry),
--- a/rtl/psc_drain.sv
+++ b/rtl/psc_drain.sv
@@ -50,7 +50,10 @@
   assign send = allow & pending;
   assign want = readable & (~pending | send);
 
-  // Grant each macro to the lowest requesting engine
+  // Grant each macro to the engine that read at the last edge, else to the lowest requesting engine
+  // Engines that read at the last edge step to the next macro together, so they never meet and never lose a bus
+  // cycle. An engine that starts waits for a macro that none of them takes, at most seven cycles, because a unit
+  // whose bus must be busy in every cycle can never make up a read that it loses.
   always_comb begin
     for (int engine = 0; engine < 8; engine++) begin
       target[engine] = position[engine][2:0] + 3'(engine);
@@ -58,8 +61,9 @@
     end
     for (int engine = 0; engine < 8; engine++) begin
       issue[engine] = want[engine];
-      for (int other = 0; other < engine; other++) begin
-        if (want[other] && target[other] == target[engine])
+      for (int other = 0; other < 8; other++) begin
+        if (other != engine && want[other] && target[other] == target[engine]
+            && (in_flight[other] || (!in_flight[engine] && other < engine)))
           issue[engine] = 1'b0;
       end
     end
--- a/rtl/psc_lookup.sv
+++ b/rtl/psc_lookup.sv
@@ -26,6 +26,8 @@
   output logic         invalidate_take,
   output logic         invalidate_effect,
   output logic         invalidate_effect_index,
+  input  logic         mark_valid,
+  input  logic [39:0]  mark_block,
 
   // Miss entries
   output logic [39:0]  compare_block,
@@ -295,6 +297,13 @@
                   | (free_now[1] & (free_now[2] | free_now[3]))
                   | (free_now[2] & free_now[3]);
 
+  // Drop a prefetch of a handle that an invalidate accepted after it removes, before it takes a miss entry
+  logic query_void;
+  logic compare_void;
+
+  assign query_void = query_valid_q & (query_kind_q == PREFETCH) & mark_valid & (query_block_q == mark_block);
+  assign compare_void = mark_valid & (compare_block_q == mark_block);
+
   // Decide misses, probes and prefetches
   logic miss_lookup;
   logic lookup_join;
@@ -311,7 +320,7 @@
   assign probe_compare = (compare_kind_q == PROBE) & ~cached;
   assign probe_join = probe_compare & joinable_any;
   assign probe_allocate = probe_compare & ~match_any & free_two;
-  assign prefetch_allocate = (compare_kind_q == PREFETCH) & ~cached & ~match_any & free_two;
+  assign prefetch_allocate = (compare_kind_q == PREFETCH) & ~cached & ~match_any & free_two & ~compare_void;
   assign invalidate_clear = (compare_kind_q == INVALIDATE) & cached;
 
   // Register the outcome, so that the compare stays inside this unit
@@ -740,7 +749,8 @@
   logic query_open;
 
   // Drop a probe whose bind has reached the lookup register, since its slot may be reused once that bind completes
-  assign query_cancel = query_valid_q & ~query_read & (query_kind_q == PROBE) & look_valid_q & (look_slot_q == query_index_q);
+  assign query_cancel = query_valid_q & ~query_read
+                      & (((query_kind_q == PROBE) & look_valid_q & (look_slot_q == query_index_q)) | query_void);
   assign query_open = ~query_valid_q | query_read | query_cancel;
   assign invalidate_take = query_open & invalidate_request_valid;
   assign prefetch_take = query_open & ~invalidate_request_valid & prefetch_valid;
@@ -789,7 +799,7 @@
       compare_block_q <= look_block_q;
       compare_index_q <= look_slot_q;
     end else if (query_read) begin
-      compare_kind_q <= query_kind_q;
+      compare_kind_q <= query_void ? NONE : query_kind_q;
       compare_block_q <= query_block_q;
       compare_index_q <= query_index_q;
     end else begin
--- a/rtl/psc_miss.sv
+++ b/rtl/psc_miss.sv
@@ -37,12 +37,15 @@
   input  logic         allocate_valid,
   input  logic [1:0]   allocate_entry,
   input  logic [39:0]  allocate_block,
+  input  logic         allocate_link,
 
   // Invalidate marks and waiters
   input  logic         mark_valid,
   input  logic [39:0]  mark_block,
   input  logic [7:0]   mark_mask,
   input  logic [7:0]   release_mask,
+  input  logic         link_mark,
+  input  logic [7:0]   link_join,
   input  logic [3:0]   entry_waiter,
   input  logic         next_wait_valid,
   input  logic [1:0]   next_wait_entry,
@@ -250,6 +253,15 @@
   assign select_discard = entry_marked_q[select_entry] & ~entry_waiter[select_entry];
   assign install_cancel = install_active_q & entry_marked_q[install_entry_q] & ~entry_waiter[install_entry_q];
 
+  // Mark an entry as it is taken, at the edge of an invalidate's mark or for a bind older than a held invalidate
+  logic       allocate_marked;
+  logic       allocate_mark;
+  logic [7:0] allocate_join;
+
+  assign allocate_marked = mark_valid & (mark_block == allocate_block);
+  assign allocate_mark = allocate_marked | (allocate_link & link_mark);
+  assign allocate_join = (allocate_marked ? mark_mask : 8'd0) | (allocate_link ? link_join : 8'd0);
+
   // Step the entries
   logic fill_last;
   logic fill_error;
@@ -299,8 +311,8 @@
 
         // Mark fetches that an invalidate overtook
         if (allocate_valid & (allocate_entry == 2'(entry)) & ~entry_busy[entry]) begin
-          entry_marked_q[entry] <= 1'b0;
-          entry_join_q[entry] <= 8'd0;
+          entry_marked_q[entry] <= allocate_mark;
+          entry_join_q[entry] <= allocate_join & ~release_mask;
         end else if (mark_valid & entry_live[entry] & ~entry_marked_q[entry] & (entry_block_q[entry] == mark_block)) begin
           entry_marked_q[entry] <= 1'b1;
           entry_join_q[entry] <= mark_mask & ~release_mask;
--- a/rtl/psc_req.sv
+++ b/rtl/psc_req.sv
@@ -63,6 +63,13 @@
   assign prefetch_accept = cmd_pref_valid & prefetch_ready_q & ~rst;
   assign invalidate_accept = cmd_inv_valid & invalidate_ready_q & ~rst;
 
+  // Drop a waiting prefetch of a handle that an invalidate accepted after it removes
+  // Its fetch would start after the invalidate has marked the miss entries and would install the old block. A prefetch
+  // accepted at the invalidate's own edge is younger and stays.
+  logic prefetch_void;
+
+  assign prefetch_void = prefetch_valid_q & ~event_prefetch_q & invalidate_valid_q & (invalidate_block_q == prefetch_block_q);
+
   // Keep room for one more request behind each ready
   logic bind_room;
   logic invalidate_room;
@@ -70,7 +77,7 @@
 
   assign bind_room = ({1'b0, bind_level} + {4'd0, bind_accept}) < 5'd8;
   assign invalidate_room = ({1'b0, invalidate_level} + {2'd0, invalidate_accept}) < 3'd2;
-  assign prefetch_held = (prefetch_accept & cfg_prefetch_enable) | (prefetch_valid_q & ~prefetch_take);
+  assign prefetch_held = (prefetch_accept & cfg_prefetch_enable) | (prefetch_valid_q & ~prefetch_take & ~prefetch_void);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -114,7 +121,7 @@
   assign bind_block = bind_block_q;
   assign invalidate_valid = invalidate_valid_q;
   assign invalidate_block = invalidate_block_q;
-  assign prefetch_valid = prefetch_valid_q;
+  assign prefetch_valid = prefetch_valid_q & ~prefetch_void;
   assign prefetch_block = prefetch_block_q;
   assign event_bind = bind_valid_q;
   assign event_prefetch = event_prefetch_q;
--- a/rtl/psc_scoreboard.sv
+++ b/rtl/psc_scoreboard.sv
@@ -45,6 +45,8 @@
   output logic [39:0] mark_block,
   output logic [7:0]  mark_mask,
   output logic [7:0]  release_mask,
+  output logic        link_mark,
+  output logic [7:0]  link_join,
 
   // Status
   output logic [3:0]  binds_in_flight,
@@ -162,6 +164,20 @@
   assign invalidate_request_index = ~requestable[0];
   assign invalidate_request_block = held_block_q[invalidate_request_index];
 
+  // Find the held invalidates that a bind's new miss entry must carry
+  // A bind older than an invalidate of its handle can take an entry after that invalidate marked the entries in
+  // flight. The entry is then marked as it is taken, with the binds older than the invalidate as its joiners.
+  always_comb begin
+    link_mark = 1'b0;
+    link_join = 8'd0;
+    for (int index = 0; index < 2; index++) begin
+      if (held_valid_q[index] & held_older_q[index][link_slot]) begin
+        link_mark = 1'b1;
+        link_join = link_join | held_older_q[index];
+      end
+    end
+  end
+
   // Report waiters and failed fills
   always_comb begin
     for (int entry = 0; entry < 4; entry++) begin
