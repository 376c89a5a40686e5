--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -346,6 +346,12 @@
   bit core_down;
   int core_resets;
 
+  // Fetches and writes after cmd_busy showed the block idle
+  bit idle_armed;
+  longint idle_armed_cycle;
+  int idle_arms;
+  int idle_breaks;
+
   // First bind after a core reset
   bit watch_first_bind;
   key_t first_bind_key;
@@ -887,6 +893,40 @@
                      cmd_busy, unit_valid, axi_arvalid));
   endtask
 
+  // No fetch or write may start once cmd_busy shows the block idle, until the next request is accepted
+  // A request accepted at this edge or the one before has not raised cmd_busy yet, so such an edge does not arm the
+  // check. Nor does an edge with rst_n low or one of the first two edges out of a core reset, where the reset may take
+  // effect an edge late. Only the first break of a run is failed, so that one fault does not use up the error limit,
+  // and the rest are counted.
+  task automatic check_idle_work();
+    bit accepted_now = 0;
+    bit accepted_before = 0;
+    for (int c = 0; c < 3; c++) begin
+      if (last_accept_cycle[c] == cycle)
+        accepted_now = 1;
+      if (last_accept_cycle[c] == cycle - 1)
+        accepted_before = 1;
+    end
+
+    // Check the ports while armed
+    if (idle_armed && (axi_arvalid || unit_valid != 0)) begin
+      if (idle_breaks == 0)
+        fail($sformatf("axi_arvalid %0b unit_valid 0x%02h with no request accepted since cmd_busy was low at cycle %0d",
+                       axi_arvalid, unit_valid, idle_armed_cycle));
+      idle_breaks++;
+      idle_armed = 0;
+    end
+
+    // Arm on a low cmd_busy that no recent request explains
+    if (accepted_now || !rst_n)
+      idle_armed = 0;
+    else if (!idle_armed && !cmd_busy && !accepted_before && core_up_edges > 2) begin
+      idle_armed = 1;
+      idle_armed_cycle = cycle;
+      idle_arms++;
+    end
+  endtask
+
   // Port levels around a core reset
   task automatic check_reset_levels(bit in_reset);
     if (in_reset) begin
@@ -935,6 +975,7 @@
     watch_first_bind = 1;
     busy_deadline = -1;
     work_history = 0;
+    idle_armed = 0;
     for (int r = 0; r < 4; r++)
       config_before_reset[r] = config_value[r];
     config_reset();
@@ -1002,6 +1043,7 @@
         sample_axi();
         sample_units();
         check_busy();
+        check_idle_work();
       end
     end
     drive_requests();
@@ -2682,8 +2724,8 @@
   endtask
 
   // Wait until the block is idle and stays so
-  // cmd_busy can fall for one cycle between a prefetch's tag compare and its entry allocation, so a single low cycle
-  // is not taken as idle.
+  // cmd_busy rises only at the edge after the edge that accepts a request, so the low level seen just after an
+  // acceptance is not taken as idle. The wait asks for eight quiet cycles in a row.
   localparam int IDLE_CYCLES = 8;
 
   task automatic wait_idle();
@@ -2754,6 +2796,101 @@
       fail({what, problem});
   endtask
 
+  // Edges that a prefetch on an idle block may take to its fill's last beat
+  localparam int PREFETCH_FILL_LIMIT = 200;
+
+  // Prefetch of an uncached handle into an idle block, then a bind of it as soon as cmd_busy falls
+  // The install cannot be seen at the ports, so cmd_busy must stay high through the fill's last beat and fall within
+  // BUSY_FALL_LIMIT edges of it, and the bind must then hit without another AXI read.
+  task automatic prefetch_busy_span(int set, int latency);
+    key_t key;
+    longint accepted;
+    longint fell;
+    longint bind_edge;
+    longint hits_before;
+    longint misses_before;
+    longint hits;
+    longint misses;
+    bit filled;
+    bit rose;
+    int low_edges;
+    string what;
+
+    what = $sformatf("prefetch on an idle block, read latency %0d", latency);
+    key = new_key(set, SHAPE_FULL);
+    set_axi_timing(100, 100, latency, latency);
+    wait_idle();
+    read_counter(HITS, hits_before);
+    read_counter(MISSES, misses_before);
+
+    // Plan the prefetch
+    accepted = accept_edge(PLAN_GAP);
+    push_prefetch(key, PLAN_GAP);
+    wait_accepted();
+    check_accept(PREFETCH, accepted, what);
+    accepted = last_accept_cycle[PREFETCH];
+
+    // Check cmd_busy after every edge until it falls past the last beat
+    fell = -1;
+    low_edges = 0;
+    forever begin
+      @(negedge clk);
+      filled = fill_cycle.exists(key) && cycle > fill_cycle[key];
+      if (!cmd_busy && filled) begin
+        fell = cycle;
+        break;
+      end
+      if (!cmd_busy) begin
+        if (low_edges == 0)
+          fail($sformatf("%s: cmd_busy low after edge %0d, %0d edges after the prefetch was accepted, before the fill's last beat",
+                         what, cycle, cycle - accepted));
+        low_edges++;
+      end
+      if (filled ? cycle - fill_cycle[key] > BUSY_FALL_LIMIT : cycle - accepted > PREFETCH_FILL_LIMIT)
+        break;
+    end
+    if (!fill_cycle.exists(key)) begin
+      fail($sformatf("%s: no last beat within %0d edges of the acceptance", what, PREFETCH_FILL_LIMIT));
+      wait_idle();
+      return;
+    end
+    if (fell < 0) begin
+      fail($sformatf("%s: cmd_busy still high %0d edges after the fill's last beat", what, BUSY_FALL_LIMIT));
+      wait_idle();
+      return;
+    end
+    note($sformatf("%s: accepted at cycle %0d, AXI read at +%0d, last beat at +%0d, cmd_busy low at %0d edges before the last beat and from +%0d on, %0d edges after it",
+                   what, accepted, ar_cycle[key] - accepted, fill_cycle[key] - accepted, low_edges, fell - accepted,
+                   fell - fill_cycle[key]));
+
+    // Bind the handle at once, with cmd_busy low until the bind can raise it
+    bind_edge = accept_edge(0);
+    push_bind(key);
+    rose = 0;
+    while (cycle < bind_edge) begin
+      @(negedge clk);
+      if (cmd_busy && !rose) begin
+        fail($sformatf("%s: cmd_busy high again after edge %0d, %0d edges after it fell, with no request accepted",
+                       what, cycle, cycle - fell));
+        rose = 1;
+      end
+    end
+    wait_accepted();
+    check_accept(BIND, bind_edge, what);
+    wait_idle();
+    read_counter(HITS, hits);
+    read_counter(MISSES, misses);
+    note($sformatf("%s: bind accepted %0d edges after cmd_busy fell, HITS +%0d, MISSES +%0d, AXI reads of the handle %0d",
+                   what, last_accept_cycle[BIND] - fell, hits - hits_before, misses - misses_before, fetches_of(key)));
+
+    // Check that the bind hit the prefetched copy
+    if (hits - hits_before != 1 || misses != misses_before)
+      fail($sformatf("%s: bind counted %0d hits and %0d misses, expected 1 and 0", what, hits - hits_before,
+                     misses - misses_before));
+    if (fetches_of(key) != 1)
+      fail($sformatf("%s: %0d AXI reads of the handle, expected 1", what, fetches_of(key)));
+  endtask
+
   task automatic test_invalidate();
     key_t pool[$];
     key_t key;
@@ -2856,6 +2993,11 @@
     for (int invalidates = 1; invalidates <= 2; invalidates++)
       for (int spacing = 1; spacing <= 12; spacing++)
         prefetch_overtaken(spacing, invalidates);
+
+    // Prefetch into an idle block with a short and a long read
+    note("prefetches on an idle block, cmd_busy checked after every edge");
+    prefetch_busy_span(6, 2);
+    prefetch_busy_span(22, 40);
     check_counters(-1, -1);
   endtask
 
@@ -4350,6 +4492,10 @@
     core_up_time = 1.0e12;
     core_down = 0;
     core_resets = 0;
+    idle_armed = 0;
+    idle_armed_cycle = 0;
+    idle_arms = 0;
+    idle_breaks = 0;
     latency_armed = 0;
     latency_waiting = 0;
     latency_start = 0;
@@ -4440,6 +4586,7 @@
     note($sformatf("%0d binds, %0d AXI reads (%0d with an error), %0d unit writes, %0d ring reads checked, %0d core and %0d ring resets",
                    bind_accept_count, fetch_total, error_fill_total, total_writes, ring_reads_checked, core_resets, ring_resets));
     note($sformatf("cmd_busy stayed high at most %0d cycles after the last port activity with nothing in flight", busy_fall_worst));
+    note($sformatf("idle check armed %0d times, %0d fetches or writes seen while armed", idle_arms, idle_breaks));
     $display("FIGURE cycles %0d", cycle);
     if (error_count > 0) begin
       note($sformatf("%0d failures", error_count));
