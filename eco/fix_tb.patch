--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -1979,6 +1979,7 @@
       fail($sformatf("%0.2f cycles per bind is faster than %0d lanes allow, so the design's LANES is not %0d",
                      rate, LANES, LANES));
     measure_turn_streams(rate);
+    check_turn_rates();
     $display("FIGURE lanes %0d", LANES);
   endtask
 
@@ -2680,6 +2681,79 @@
     note($sformatf("marks landed at each of the %0d edges from an install's first to its tag write", stopped));
   endtask
 
+  // Wait until the block is idle and stays so
+  // cmd_busy can fall for one cycle between a prefetch's tag compare and its entry allocation, so a single low cycle
+  // is not taken as idle.
+  localparam int IDLE_CYCLES = 8;
+
+  task automatic wait_idle();
+    int low = 0;
+    while (low < IDLE_CYCLES) begin
+      wait_drained();
+      for (low = 0; low < IDLE_CYCLES && bench_quiet() && !cmd_busy; low++)
+        @(negedge clk);
+    end
+  endtask
+
+  // Prefetch of an uncached handle overtaken by invalidates, then a bind once the block is idle
+  // The prefetch must be dropped, or its fetch marked and the fill discarded, so the bind misses and reads the handle
+  // again. The second invalidate follows the first at the next edge, so that both can land before the prefetch's
+  // entry is taken.
+  task automatic prefetch_overtaken(int spacing, int invalidates);
+    key_t key;
+    longint accepted;
+    longint hits_before;
+    longint misses_before;
+    longint hits;
+    longint misses;
+    int prefetch_reads;
+    int bind_reads;
+    string what;
+    string problem;
+
+    what = $sformatf("prefetch overtaken, spacing %0d, one invalidate", spacing);
+    if (invalidates > 1)
+      what = $sformatf("prefetch overtaken, spacing %0d, two invalidates", spacing);
+    key = new_key(spacing + 16 * (invalidates - 1), SHAPE_FULL);
+    wait_idle();
+    read_counter(HITS, hits_before);
+    read_counter(MISSES, misses_before);
+
+    // Plan the prefetch and the invalidates
+    accepted = accept_edge(PLAN_GAP);
+    push_prefetch(key, PLAN_GAP);
+    push_invalidate(key, 0, PLAN_GAP + spacing);
+    for (int i = 1; i < invalidates; i++)
+      push_invalidate(key, 0);
+    wait_accepted();
+    check_accept(PREFETCH, accepted, what);
+    check_accept(INVALIDATE, accepted + longint'(spacing + invalidates - 1), what);
+    wait_idle();
+    prefetch_reads = fetches_of(key);
+
+    // Bind on the idle block
+    push_bind(key);
+    wait_idle();
+    bind_reads = fetches_of(key) - prefetch_reads;
+    read_counter(HITS, hits);
+    read_counter(MISSES, misses);
+    note($sformatf("%s: HITS +%0d, MISSES +%0d, AXI reads %0d before the bind and %0d after it", what,
+                   hits - hits_before, misses - misses_before, prefetch_reads, bind_reads));
+
+    // Check that the bind missed and fetched
+    problem = "";
+    if (hits != hits_before || misses - misses_before != 1)
+      problem = $sformatf(", counted %0d hits and %0d misses, expected 0 and 1", hits - hits_before,
+                          misses - misses_before);
+    if (bind_reads != 1)
+      problem = {problem, $sformatf(", %0d AXI reads after the bind, expected 1", bind_reads)};
+    else if (ar_cycle[key] <= last_accept_cycle[BIND])
+      problem = {problem, $sformatf(", AXI read at cycle %0d, not after the bind at cycle %0d", ar_cycle[key],
+                                    last_accept_cycle[BIND])};
+    if (problem != "")
+      fail({what, problem});
+  endtask
+
   task automatic test_invalidate();
     key_t pool[$];
     key_t key;
@@ -2775,6 +2849,13 @@
     note("random binds, prefetches and invalidates with memory changes");
     random_traffic(pool, 550, 45, 20, 50, 4);
     wait_drained();
+
+    // Overtake prefetches with invalidates on an idle block
+    note("prefetches overtaken by one or two invalidates");
+    set_axi_timing(100, 100, 2, 4);
+    for (int invalidates = 1; invalidates <= 2; invalidates++)
+      for (int spacing = 1; spacing <= 12; spacing++)
+        prefetch_overtaken(spacing, invalidates);
     check_counters(-1, -1);
   endtask
 
@@ -4370,6 +4451,8 @@
 
   // Full blocks in turn
 
+  real turn_rates[3] = '{-1.0, -1.0, -1.0};
+
   // Back-to-back binds of the keys in turn; returns cycles per bind as measure_rate does
   task automatic measure_turns(key_t keys[$], int count, int skip, output real rate);
     int first = bind_accept_cycles.size();
@@ -4404,12 +4487,37 @@
       warm(streams[stream]);
       measure_turns(streams[stream], 200, 24, rate);
       note($sformatf("full blocks in turn, stream %0d: %0.2f cycles per bind", stream, rate));
+      turn_rates[stream] = rate;
       if (rate > worst)
         worst = rate;
     end
     $display("FIGURE bind_cycles %0.2f", worst);
   endtask
 
+  // Hold every stream of full blocks in turn to the hit rate, with nothing but rounding allowed
+  // The streams meet the rate's condition, since no unit takes more than 11 writes from a block and the workload
+  // returns credits at once under the default limits.
+  task automatic check_turn_rates();
+    real limit = real'(BIND_CYCLES) + 1.0e-6;
+    int slow = 0;
+    foreach (turn_rates[stream]) begin
+      if (turn_rates[stream] < 0.0) begin
+        fail($sformatf("full blocks in turn, stream %0d: no rate measured", stream));
+        slow++;
+      end else if (turn_rates[stream] > limit) begin
+        fail($sformatf("full blocks in turn, stream %0d: %0.2f cycles per bind, expected at most %0d",
+                       stream, turn_rates[stream], BIND_CYCLES));
+        slow++;
+      end else
+        note($sformatf("full blocks in turn, stream %0d: %0.2f cycles per bind, at most %0d as required",
+                       stream, turn_rates[stream], BIND_CYCLES));
+    end
+    if (slow > 0)
+      note($sformatf("full blocks in turn: %0d of 3 streams slower than %0d cycles per bind", slow, BIND_CYCLES));
+    else
+      note($sformatf("full blocks in turn: every stream at %0d cycles per bind or faster", BIND_CYCLES));
+  endtask
+
   // Watchdog
   initial begin
     run_limit_ns = 400000.0;
