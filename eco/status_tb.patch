--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -15,6 +15,11 @@
   localparam int RESET_RING_CYCLES = 3;
   localparam int RELEASE_RING_CYCLES = 6;
 
+  // Status register figures
+  localparam int BINDS_IN_FLIGHT_MAX = 8;
+  localparam int INVALIDATES_HELD_MAX = 2;
+  localparam int MISS_ENTRIES = 4;
+
   // Bench limits
   localparam int BUSY_RISE_LIMIT = 3;
   localparam int BUSY_FALL_LIMIT = 150;
@@ -25,6 +30,8 @@
   localparam bit [7:0] AXI_ATTR = 8'h01;
   localparam bit [7:0] CREDIT_LOW = 8'h02;
   localparam bit [7:0] CREDIT_HIGH = 8'h03;
+  localparam bit [7:0] STATUS = 8'h04;
+  localparam bit [7:0] CREDIT_WAIT = 8'h05;
   localparam bit [7:0] COUNTER_BASE = 8'h10;
   localparam int COUNTERS = 7;
   localparam int BINDS = 0;
@@ -397,6 +404,63 @@
   localparam int WORD_DATA = 2;
   localparam int WORD_READ = 3;
 
+  // Status register sources as the ports show them, since the last core reset
+  localparam int STATUS_HISTORY = 256;
+  localparam int QUIET_BEFORE = 6;
+  localparam int QUIET_AFTER = 3;
+
+  typedef struct {
+    longint accepted;
+    longint first_write;
+    longint last_write;
+    key_t key;
+  } status_bind_t;
+
+  typedef struct {
+    longint accepted;
+    key_t key;
+    int binds_before;
+  } status_invalidate_t;
+
+  typedef struct {
+    longint seen;
+    longint last_beat;
+    int id;
+    key_t key;
+  } status_fetch_t;
+
+  status_bind_t status_binds[$];
+  status_invalidate_t status_invalidates[$];
+  status_fetch_t status_fetches[$];
+  int status_serial_base;
+  int status_fetch_of_id[4];
+  bit status_ar_open;
+  longint status_reset_cycle;
+  longint status_up_cycle;
+  int status_busy_low;
+  longint status_quiet;
+  bit credit_hold[8];
+
+  // Per-edge history, indexed by cycle modulo STATUS_HISTORY
+  longint status_quiet_at[STATUS_HISTORY];
+  realtime status_edge_time[STATUS_HISTORY];
+  int status_sent[8][STATUS_HISTORY];
+  int status_credits[8][STATUS_HISTORY];
+  int status_pending[8][STATUS_HISTORY];
+  int status_limit_low[8][STATUS_HISTORY];
+
+  // Expectation of a ring read of STATUS or CREDIT_WAIT
+  bit expect_status;
+  bit status_loose;
+  realtime status_header_time;
+  string status_detail;
+  int status_reads_checked;
+  realtime ring_edge_time;
+  int ring_first_packet;
+  bit aborted_read;
+  bit status_reading;
+  int status_readers;
+
   // Register model
 
   function automatic bit config_uncertain(int index);
@@ -413,6 +477,16 @@
     return limit;
   endfunction
 
+  function automatic int credit_limit_min(int unit);
+    int index = unit < 4 ? 2 : 3;
+    int shift = 4 * (unit % 4);
+    int limit = int'(config_value[index][shift +: 4]);
+    int old_limit = int'(config_old[index][shift +: 4]);
+    if (config_uncertain(index) && old_limit < limit)
+      limit = old_limit;
+    return limit;
+  endfunction
+
   function automatic bit enable_surely_off();
     if (config_value[0][0])
       return 0;
@@ -485,10 +559,12 @@
       INVALIDATE: begin
         reference.invalidate(key);
         count_value[INVALIDATES]++;
+        status_invalidates.push_back('{cycle, key, status_binds.size()});
       end
       BIND: begin
         record = reference.add_bind(key, cycle);
         count_value[BINDS]++;
+        status_binds.push_back('{cycle, -1, -1, key});
         if (memory.is_poisoned(key))
           poisoned_binds++;
         requested[key] = 1;
@@ -644,6 +720,15 @@
 
   task automatic sample_axi();
     // Read address channel
+    if (axi_arvalid && !status_ar_open) begin
+      status_fetches.push_back('{cycle, -1, -1, key_t'(axi_araddr[47:8])});
+      status_ar_open = 1;
+    end
+    if (axi_arvalid && axi_arready) begin
+      status_fetches[status_fetches.size() - 1].id = int'(axi_arid);
+      status_fetch_of_id[int'(axi_arid)] = status_fetches.size() - 1;
+      status_ar_open = 0;
+    end
     if (axi_arvalid && axi_arready)
       accept_fetch();
     else if (ar_waiting && (!axi_arvalid || axi_araddr != ar_last_addr || axi_arid != ar_last_id))
@@ -660,6 +745,8 @@
         if (fetch_next_beat[r_id] == 16) begin
           fetch_active[r_id] = 0;
           fill_cycle[fetch_key[r_id]] = cycle;
+          if (status_fetch_of_id[r_id] >= 0)
+            status_fetches[status_fetch_of_id[r_id]].last_beat = cycle;
           if (trace)
             note($sformatf("AXI read id %0d key 0x%010h complete%s", r_id, fetch_key[r_id], fetch_error[r_id] ? " with an error" : ""));
           if (fetch_error[r_id]) begin
@@ -743,6 +830,13 @@
           fail(message);
         if (record != null && record.remaining == 0 && open_binds.exists(record.key) && open_binds[record.key] > 0)
           open_binds[record.key]--;
+        if (record != null && record.serial >= status_serial_base &&
+            record.serial - status_serial_base < status_binds.size()) begin
+          if (status_binds[record.serial - status_serial_base].first_write < 0)
+            status_binds[record.serial - status_serial_base].first_write = cycle;
+          if (record.remaining == 0)
+            status_binds[record.serial - status_serial_base].last_write = cycle;
+        end
         if (latency_waiting) begin
           latency_waiting = 0;
           latency_measured = int'(cycle - latency_start);
@@ -767,7 +861,8 @@
     for (int u = 0; u < 8; u++) begin
       if (!rst_n)
         credit_due.clear(u);
-      else if (!(credit_late && cycle - last_write_cycle < longint'(late_quiet)) && credit_due.take(u, cycle))
+      else if (!credit_hold[u] && !(credit_late && cycle - last_write_cycle < longint'(late_quiet)) &&
+               credit_due.take(u, cycle))
         credit[u] = 1;
     end
     unit_credit <= credit;
@@ -844,11 +939,42 @@
       config_before_reset[r] = config_value[r];
     config_reset();
 
+    // Status sources start again
+    status_binds.delete();
+    status_invalidates.delete();
+    status_fetches.delete();
+    for (int id = 0; id < 4; id++)
+      status_fetch_of_id[id] = -1;
+    status_ar_open = 0;
+    status_serial_base = reference.serial;
+    status_reset_cycle = cycle;
+
     // Nothing is cached after a reset, so new memory contents are safe
     memory.change_all();
     reference.reset();
   endtask
 
+  // Keep what the status checks need of this edge
+  // An edge is quiet when cmd_busy was low from QUIET_BEFORE edges before it to QUIET_AFTER edges after it, so nothing
+  // was in flight at it and every field stood at zero.
+  task automatic record_status_sources();
+    int slot = int'(cycle % STATUS_HISTORY);
+    status_edge_time[slot] = $realtime;
+    if (!cmd_busy)
+      status_busy_low++;
+    else
+      status_busy_low = 0;
+    if (status_busy_low > QUIET_BEFORE + QUIET_AFTER)
+      status_quiet = cycle - QUIET_AFTER;
+    status_quiet_at[slot] = status_quiet;
+    for (int u = 0; u < 8; u++) begin
+      status_sent[u][slot] = writes_sent[u];
+      status_credits[u][slot] = credits_taken[u];
+      status_pending[u][slot] = reference.pending_on(u);
+      status_limit_low[u][slot] = credit_limit_min(u);
+    end
+  endtask
+
   always @(posedge clk) begin
     bit in_reset;
     bit next_sync2;
@@ -881,6 +1007,7 @@
     drive_requests();
     drive_axi();
     drive_units();
+    record_status_sources();
 
     // Counts of the last cycles, for ring reads of the counters
     for (int i = 0; i < COUNTERS; i++)
@@ -898,6 +1025,7 @@
     if (!core_sync2 && next_sync2) begin
       core_down = 0;
       core_up_time = $realtime;
+      status_up_cycle = cycle;
     end
     core_sync2 = next_sync2;
   end
@@ -920,17 +1048,194 @@
     return 0;
   endfunction
 
+  // Status register reads
+
+  typedef struct {
+    int binds_low;
+    int binds_high;
+    int invalidates_low;
+    int invalidates_high;
+    int entries_low;
+    int entries_high;
+    bit [7:0] waits_possible;
+  } status_bounds_t;
+
+  function automatic string status_name(bit [7:0] address);
+    if (address == STATUS)
+      return "STATUS";
+    return "CREDIT_WAIT";
+  endfunction
+
+  function automatic bit [15:0] status_word(int binds, int invalidates, int entries);
+    return {7'h00, 3'(entries), 2'(invalidates), 4'(binds)};
+  endfunction
+
+  // The core takes a read at the second, third or fourth clk edge after the ring edge that samples its header
+  function automatic void status_read_edges(realtime header_time, longint header_cycle, output longint first,
+                                            output longint last);
+    longint next = header_cycle - 1;
+    while (status_edge_time[int'(next % STATUS_HISTORY)] <= header_time)
+      next++;
+    first = next + 1;
+    last = next + 3;
+  endfunction
+
+  function automatic bit filled_by(key_t key, longint last_edge);
+    foreach (status_fetches[f])
+      if (status_fetches[f].key == key && status_fetches[f].last_beat >= 0 && status_fetches[f].last_beat <= last_edge)
+        return 1;
+    return 0;
+  endfunction
+
+  // Bounds of every field as it stood at one clk edge, from the handshakes around it
+  // Binds finish reading in order, each by the edge at which its last write leaves, and a bind whose handle had no
+  // fill before the edge is still reading. An invalidate is held while an older bind of its handle is still reading,
+  // and has taken effect before a younger bind of its handle writes. An entry is busy from before its AR request until
+  // after its last beat, and free before its ID is taken again. A credit wait needs the writes outstanding at the
+  // ports to be at or above the limit.
+  function automatic status_bounds_t status_bounds(longint read_edge);
+    status_bounds_t bounds;
+    longint quiet = status_quiet_at[int'((read_edge + QUIET_AFTER) % STATUS_HISTORY)];
+    int done = -1;
+    int waiting;
+    int latest[4];
+    bit maybe_busy[4];
+    int unknown_ids = 0;
+    bounds = '{0, 0, 0, 0, 0, 0, 8'h00};
+
+    // Zero in reset and at a quiet edge
+    if (read_edge > status_reset_cycle && (status_up_cycle < status_reset_cycle || read_edge <= status_up_cycle))
+      return bounds;
+    if (quiet == read_edge)
+      return bounds;
+
+    // Binds in flight
+    foreach (status_binds[i]) begin
+      if (status_binds[i].accepted <= quiet - 2)
+        done = i;
+      if (status_binds[i].last_write >= 0 && status_binds[i].last_write <= read_edge)
+        done = i;
+    end
+    waiting = status_binds.size();
+    for (int i = done + 1; i < status_binds.size() && waiting == status_binds.size(); i++)
+      if (!filled_by(status_binds[i].key, read_edge - 1))
+        waiting = i;
+    for (int i = done + 1; i < status_binds.size(); i++)
+      if (status_binds[i].accepted <= read_edge - 2)
+        bounds.binds_high++;
+    for (int i = waiting; i < status_binds.size(); i++)
+      if (status_binds[i].accepted <= read_edge - 2)
+        bounds.binds_low++;
+    if (bounds.binds_high > BINDS_IN_FLIGHT_MAX)
+      bounds.binds_high = BINDS_IN_FLIGHT_MAX;
+
+    // Invalidates held
+    foreach (status_invalidates[k]) begin
+      bit effect = 0;
+      bit held = 0;
+      if (status_invalidates[k].accepted > read_edge - 2 || status_invalidates[k].accepted <= quiet - 2)
+        continue;
+      for (int i = status_invalidates[k].binds_before; i < status_binds.size() && !effect; i++)
+        effect = status_binds[i].key == status_invalidates[k].key && status_binds[i].first_write >= 0 &&
+                 status_binds[i].first_write <= read_edge;
+      for (int i = waiting; i < status_invalidates[k].binds_before && !held; i++)
+        held = status_binds[i].key == status_invalidates[k].key;
+      bounds.invalidates_high += !effect;
+      bounds.invalidates_low += held;
+    end
+    if (bounds.invalidates_high > INVALIDATES_HELD_MAX)
+      bounds.invalidates_high = INVALIDATES_HELD_MAX;
+
+    // Miss entries busy, one per ID
+    for (int id = 0; id < 4; id++) begin
+      latest[id] = -1;
+      maybe_busy[id] = 0;
+    end
+    foreach (status_fetches[f]) begin
+      int id = status_fetches[f].id;
+      if (status_fetches[f].seen <= quiet)
+        continue;
+      if (status_fetches[f].seen <= read_edge &&
+          (status_fetches[f].last_beat < 0 || status_fetches[f].last_beat >= read_edge - 1))
+        bounds.entries_low++;
+      if (id < 0)
+        unknown_ids++;
+      else if (status_fetches[f].seen <= read_edge)
+        latest[id] = f;
+      else
+        maybe_busy[id] = 1;
+    end
+    for (int id = 0; id < 4; id++)
+      bounds.entries_high += maybe_busy[id] || latest[id] >= 0;
+    bounds.entries_high += unknown_ids;
+    if (bounds.entries_high > MISS_ENTRIES)
+      bounds.entries_high = MISS_ENTRIES;
+
+    // Credit waits, never with no write to the unit in flight or with the unit below its limit at the ports
+    for (int u = 0; u < 8; u++) begin
+      int now = int'(read_edge % STATUS_HISTORY);
+      int previous = int'((read_edge - 1) % STATUS_HISTORY);
+      int limit = status_limit_low[u][now] < status_limit_low[u][previous] ? status_limit_low[u][now] :
+                  status_limit_low[u][previous];
+      int outstanding = status_sent[u][now] - status_credits[u][previous];
+      bounds.waits_possible[u] = status_pending[u][now] > 0 && status_pending[u][previous] > 0 && outstanding >= limit;
+    end
+    return bounds;
+  endfunction
+
+  // Whether a value read from STATUS or CREDIT_WAIT fits the bounds at one of the edges that may take the read
+  function automatic bit status_allowed(bit [7:0] address, bit [15:0] value);
+    longint first;
+    longint last;
+    status_bounds_t bounds;
+    int binds = int'(value[3:0]);
+    int invalidates = int'(value[5:4]);
+    int entries = int'(value[8:6]);
+    status_detail = "";
+    if (status_loose) begin
+      status_detail = " any value its fields can take, because the read met the start of a core reset";
+      if (address == CREDIT_WAIT)
+        return value[15:8] == 8'h00;
+      return value[15:9] == 7'h00 && binds <= BINDS_IN_FLIGHT_MAX && invalidates <= INVALIDATES_HELD_MAX &&
+             entries <= MISS_ENTRIES;
+    end
+    status_read_edges(status_header_time, node_header_cycle, first, last);
+    for (longint read_edge = first; read_edge <= last; read_edge++) begin
+      bounds = status_bounds(read_edge);
+      if (address == STATUS) begin
+        status_detail = {status_detail, $sformatf(" binds in flight %0d to %0d, invalidates held %0d to %0d, miss entries busy %0d to %0d at edge %0d;",
+                                                  bounds.binds_low, bounds.binds_high, bounds.invalidates_low,
+                                                  bounds.invalidates_high, bounds.entries_low, bounds.entries_high, read_edge)};
+        if (value[15:9] == 7'h00 && binds >= bounds.binds_low && binds <= bounds.binds_high &&
+            invalidates >= bounds.invalidates_low && invalidates <= bounds.invalidates_high &&
+            entries >= bounds.entries_low && entries <= bounds.entries_high) begin
+          return 1;
+        end
+      end else begin
+        status_detail = {status_detail, $sformatf(" bits 0x%02h at most at edge %0d;", bounds.waits_possible, read_edge)};
+        if (value[15:8] == 8'h00 && (value[7:0] & ~bounds.waits_possible) == 8'h00)
+          return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   task automatic expect_read(bit [7:0] address, int reset_class);
     int r;
     expect_any = 0;
     expect_zero_ok = reset_class != 0;
     expect_values.delete();
     expect_counter = 0;
+    expect_status = 0;
     if (reset_class == 2) begin
       expect_values.push_back(16'h0000);
       return;
     end
-    if (address < 8'h04) begin
+    if (address == STATUS || address == CREDIT_WAIT) begin
+      expect_status = 1;
+      status_header_time = node_header_time;
+      status_loose = reset_class == 1 && node_header_time <= core_down_time + real'(RESET_RING_CYCLES + 1) * RING_PERIOD_NS;
+    end else if (address < 8'h04) begin
       r = int'(address);
       expect_values.push_back(config_value[r]);
       if (config_uncertain(r))
@@ -1036,6 +1341,11 @@
     foreach (expect_values[i])
       if (expect_values[i] == value)
         ok = 1;
+    if (expect_status) begin
+      if (!ok)
+        ok = status_allowed(node_address, value);
+      status_reads_checked++;
+    end
     if (expect_counter) begin
       match_count = 0;
       for (longint c = expect_low; c <= expect_high; c++)
@@ -1060,7 +1370,14 @@
       note($sformatf("ring read 0x%02h header at %0.1f ns value 0x%04h, %0.1f ns after the core left reset",
                      node_address, node_header_time, value, node_header_time - core_up_time));
     if (!ok) begin
-      if (expect_counter)
+      if (expect_status) begin
+        string zero = "";
+        if (expect_zero_ok)
+          zero = " or zero,";
+        fail($sformatf("ring read 0x%02h (%s) with its header at %0.1f ns: expected%s%s seen 0x%04h", node_address,
+                       status_name(node_address), node_header_time, status_detail, zero, value));
+      end
+      else if (expect_counter)
         fail($sformatf("ring read 0x%02h (%s low half) with its header at %0.1f ns: expected a count from %0d to %0d, seen 0x%04h",
                        node_address, counter_name(expect_counter_index), node_header_time, expect_low, expect_high, value));
       else begin
@@ -1123,6 +1440,7 @@
     bit next_sync2;
     ring_word_t word;
     ring_edge++;
+    ring_edge_time = $realtime;
     in_reset = !ring_sync2;
 
     // Check what left the node since the last edge
@@ -1413,7 +1731,7 @@
       @(negedge clk);
   endtask
 
-  task automatic ring_reset(int length, bit access_first_cycle);
+  task automatic ring_reset(int length, bit access_first_cycle, bit [7:0] first_address = CONTROL);
     realtime phase;
     longint release_edge;
     @(posedge ring_clk);
@@ -1435,7 +1753,7 @@
     // The node is out of reset from the second edge after release, so it takes words from the third
     release_edge = ring_edge + 2;
     if (access_first_cycle)
-      void'(ring_post(0, CONTROL, 16'h0000, 0, release_edge));
+      ring_first_packet = ring_post(0, first_address, 16'h0000, 0, release_edge);
     @(posedge ring_clk);
     @(posedge ring_clk);
   endtask
@@ -3348,6 +3666,473 @@
     check_counters(-1, -1);
   endtask
 
+  // Status registers
+
+  task automatic check_status(string what, bit [7:0] address, bit [15:0] expected);
+    bit [15:0] value;
+    string name = status_name(address);
+    ring_read(address, value);
+    if (value != expected)
+      fail($sformatf("%s: %s read 0x%04h, expected 0x%04h", what, name, value, expected));
+    else
+      note($sformatf("%s: %s = 0x%04h", what, name, value));
+  endtask
+
+  // Writes to the read-only registers change nothing, and no configuration register either
+  // Without status_known, STATUS is left to the model.
+  task automatic status_writes_ignored(string what, bit [15:0] status_now, bit [15:0] waits_now,
+                                       bit status_known = 1);
+    bit [15:0] value;
+    ring_write(STATUS, ~status_now);
+    ring_write(CREDIT_WAIT, ~waits_now);
+    ring_write(STATUS, 16'h0000);
+    ring_write(CREDIT_WAIT, 16'h0000);
+    if (status_known)
+      check_status({what, ", after writes to both"}, STATUS, status_now);
+    else
+      ring_read(STATUS, value);
+    check_status({what, ", after writes to both"}, CREDIT_WAIT, waits_now);
+    for (int r = 0; r < 4; r++)
+      ring_read(8'(r), value);
+  endtask
+
+  // Addresses one bit away from STATUS and CREDIT_WAIT read as their own registers
+  task automatic status_neighbours();
+    bit [15:0] value;
+    for (int b = 0; b < 8; b++) begin
+      ring_read(STATUS ^ 8'(1 << b), value);
+      ring_read(CREDIT_WAIT ^ 8'(1 << b), value);
+    end
+    note("addresses next to STATUS and CREDIT_WAIT read as their own registers");
+  endtask
+
+  // Ring reset while a read crosses, then a read in the first ring cycle that the node takes
+  task automatic status_ring_reset(string what, bit [7:0] address, bit [15:0] expected);
+    bit [15:0] value;
+    bit aborted;
+    int packet;
+    string name = status_name(address);
+    ring_idle();
+    packet = ring_post(0, address, 16'h0000);
+    while (!(ring_in_word.packet == packet && ring_in_word.valid))
+      @(posedge ring_clk);
+    ring_reset(5, 1, address);
+    ring_wait(packet, value, aborted);
+    if (!aborted)
+      fail($sformatf("%s: %s read crossing as the ring reset asserted came back with 0x%04h", what, name, value));
+    ring_wait(ring_first_packet, value, aborted);
+    if (aborted)
+      fail($sformatf("%s: first %s read after the ring reset was lost", what, name));
+    else if (value != expected)
+      fail($sformatf("%s: first %s read after the ring reset: expected 0x%04h, seen 0x%04h", what, name, expected,
+                     value));
+    else
+      note($sformatf("%s: read crossing the ring reset lost, first read after it %s = 0x%04h", what, name, value));
+  endtask
+
+  // Post a read whose header the node samples lead ring edges ahead, and return the first clk edge that may take it
+  task automatic post_planned_read(bit [7:0] address, int lead, output int packet, output longint first);
+    longint post_edge;
+    realtime header_time;
+    realtime clock_time;
+    real period = real'(clock_high_ps + clock_low_ps) / 1000.0;
+    while (ring_tx.size() > 0)
+      @(negedge clk);
+    clock_time = status_edge_time[int'(cycle % STATUS_HISTORY)];
+    post_edge = ring_edge + longint'(lead);
+    header_time = ring_edge_time + real'(post_edge + 1 - ring_edge) * RING_PERIOD_NS;
+    packet = ring_post(0, address, 16'h0000, 0, post_edge);
+    first = cycle + longint'($floor((header_time - clock_time) / period)) + 2;
+  endtask
+
+  // Binds in flight from one to eight, then two invalidates held, with every fill held
+  task automatic binds_stepped(ref key_t keys[$]);
+    longint binds_before;
+    longint invalidates_before;
+    int waited;
+    axi_hold_all = 1;
+    for (int n = 1; n <= BINDS_IN_FLIGHT_MAX; n++) begin
+      keys.push_back(new_key(n, SHAPE_FULL));
+      push_bind(keys[n - 1]);
+      wait_accepted();
+      clocks(40);
+      check_status($sformatf("%0d binds held", n), STATUS, status_word(n, 0, fetches_outstanding()));
+    end
+    check_status("eight binds held", CREDIT_WAIT, 16'h0000);
+
+    // Two more binds wait, because eight are in flight
+    binds_before = count_value[BINDS];
+    push_bind(new_key(9, SHAPE_FULL));
+    push_bind(new_key(10, SHAPE_FULL));
+    clocks(40);
+    if (count_value[BINDS] != binds_before || cmd_bind_ready)
+      fail($sformatf("with eight binds in flight, %0d more accepted and cmd_bind_ready %0b",
+                     count_value[BINDS] - binds_before, cmd_bind_ready));
+    check_status("eight binds held and two waiting", STATUS, status_word(8, 0, fetches_outstanding()));
+
+    // Invalidates of the oldest bind's handle wait for its read
+    for (int n = 1; n <= INVALIDATES_HELD_MAX; n++) begin
+      invalidates_before = count_value[INVALIDATES];
+      push_invalidate(keys[0], 0);
+      waited = 0;
+      while (count_value[INVALIDATES] == invalidates_before && waited < 100) begin
+        @(negedge clk);
+        waited++;
+      end
+      clocks(20);
+      check_status($sformatf("eight binds and %0d invalidates held", n), STATUS, status_word(8, n, fetches_outstanding()));
+    end
+    if (cmd_inv_ready)
+      fail("cmd_inv_ready is high with two invalidates held");
+  endtask
+
+  // A core reset with every field set: a read in the reset, one as the core leaves it, and the first that it must take
+  task automatic status_core_reset(string what);
+    bit [15:0] value;
+    int packet;
+    longint first;
+    @(posedge clk);
+    #(0.4 * period_ns);
+    assert_core_reset();
+    note($sformatf("%s: core reset asserted", what));
+    while (!core_down)
+      @(negedge clk);
+    repeat (5) @(posedge ring_clk);
+    check_status({what, ", read during the core reset"}, STATUS, 16'h0000);
+    check_status({what, ", read during the core reset"}, CREDIT_WAIT, 16'h0000);
+    @(posedge clk);
+    #(0.5 * period_ns);
+    release_core_reset();
+    while (core_down)
+      @(negedge clk);
+
+    // A read as the core leaves reset returns zero or the fields as they then stand, and the model takes either
+    ring_read(STATUS, value);
+    note($sformatf("%s: STATUS read as the core left reset, 0x%04h", what, value));
+
+    // Past the six ring cycles in which a read may still be dropped, the fields must show the binds accepted since
+    while (ring_edge_time < core_up_time + real'(RELEASE_RING_CYCLES + 1) * RING_PERIOD_NS)
+      @(negedge clk);
+    post_planned_read(STATUS, 1, packet, first);
+    ring_wait(packet, value, aborted_read);
+    if (value[3:0] != 4'(count_value[BINDS]))
+      fail($sformatf("%s: first read that the core must take after the reset: %0d binds in flight, expected the %0d accepted since",
+                     what, value[3:0], count_value[BINDS]));
+    else
+      note($sformatf("%s: first read that the core must take after the reset, STATUS = 0x%04h", what, value));
+    check_status({what, ", after the core reset"}, CREDIT_WAIT, 16'h0000);
+  endtask
+
+  // Miss entries from one to four, then every field at its largest
+  task automatic entries_stepped();
+    key_t lone;
+    key_t later;
+    longint invalidates_before;
+    int waited;
+    axi_hold_all = 1;
+    for (int n = 1; n < MISS_ENTRIES; n++) begin
+      push_prefetch(new_key(11 + n, SHAPE_FULL));
+      wait_accepted();
+      clocks(30);
+      if (fetches_outstanding() != n)
+        fail($sformatf("%0d AXI reads outstanding for %0d prefetches", fetches_outstanding(), n));
+      check_status($sformatf("%0d prefetches held", n), STATUS, status_word(0, 0, n));
+    end
+    lone = new_key(20, SHAPE_FULL);
+    push_bind(lone);
+    wait_accepted();
+    clocks(30);
+    check_status("a bind takes the last miss entry", STATUS, status_word(1, 0, MISS_ENTRIES));
+    for (int n = 2; n <= BINDS_IN_FLIGHT_MAX; n++) begin
+      later = new_key(20 + n, SHAPE_FULL);
+      push_bind(later);
+      wait_accepted();
+    end
+    for (int n = 1; n <= INVALIDATES_HELD_MAX; n++) begin
+      invalidates_before = count_value[INVALIDATES];
+      push_invalidate(lone, 0);
+      waited = 0;
+      while (count_value[INVALIDATES] == invalidates_before && waited < 100) begin
+        @(negedge clk);
+        waited++;
+      end
+    end
+    clocks(30);
+    check_status("every field at its largest", STATUS,
+                 status_word(BINDS_IN_FLIGHT_MAX, INVALIDATES_HELD_MAX, MISS_ENTRIES));
+  endtask
+
+  // An invalidate of a held bind's handle and a fresh bind, accepted in one cycle at edges stepped across a read
+  // Both count from the same edge, so a read shows both or neither, whichever of its three edges takes it. Accepted
+  // two edges before the first of those edges they must show, and one edge after the last they must not.
+  task automatic planned_requests();
+    key_t held;
+    key_t fresh;
+    bit [15:0] value;
+    int packet;
+    longint first;
+    longint accepted;
+    bit both;
+    bit neither;
+    string what;
+    for (int round = 0; round < 10; round++) begin
+      int offset = round % 5 - 3;
+      what = $sformatf("invalidate and bind accepted %0d edges from the first edge that may take a read", offset);
+      axi_hold_all = 1;
+      held = new_key(4, SHAPE_SHORT);
+      fresh = new_key(5, SHAPE_SHORT);
+      push_bind(held);
+      wait_accepted();
+      clocks(30);
+      post_planned_read(STATUS, 2, packet, first);
+      accepted = first + longint'(offset);
+      push_invalidate(held, 0, int'(accepted - cycle - 2));
+      push_bind(fresh, int'(accepted - cycle - 2));
+      ring_wait(packet, value, aborted_read);
+      wait_accepted();
+      check_accept(INVALIDATE, accepted, what);
+      check_accept(BIND, accepted, what);
+      both = value[3:0] == 4'd2 && value[5:4] == 2'd1;
+      neither = value[3:0] == 4'd1 && value[5:4] == 2'd0;
+      if (offset <= -2 ? both : offset >= 1 ? neither : both || neither)
+        note($sformatf("%s: STATUS = 0x%04h", what, value));
+      else if (offset <= -2)
+        fail($sformatf("%s: STATUS 0x%04h, expected 2 binds in flight and 1 invalidate held", what, value));
+      else if (offset >= 1)
+        fail($sformatf("%s: STATUS 0x%04h, expected 1 bind in flight and no invalidate held", what, value));
+      else
+        fail($sformatf("%s: STATUS 0x%04h, expected 2 binds and 1 invalidate, or 1 bind and none", what, value));
+      axi_hold_all = 0;
+      wait_drained();
+    end
+  endtask
+
+  // Last beats around a read
+  // The entry is busy until after its last beat, so it must show when the beat comes one edge before the last edge
+  // that may take the read, and may show when it comes earlier.
+  task automatic planned_last_beats();
+    key_t key;
+    bit [15:0] value;
+    int packet;
+    longint first;
+    longint last_beat;
+    string what;
+    for (int round = 0; round < 4; round++) begin
+      int offset = round % 2 == 0 ? 1 : -2;
+      key = new_key(8 + round, SHAPE_SHORT);
+      what = $sformatf("last beat %0d edges from the first edge that may take a read", offset);
+      fetch_to_last_beat(key, PREFETCH, what);
+      post_planned_read(STATUS, 2, packet, first);
+      last_beat = first + longint'(offset);
+      axi_last_edge[key] = last_beat;
+      ring_wait(packet, value, aborted_read);
+      check_last_beat(key, last_beat, what);
+      wait_drained();
+      axi_last_edge.delete(key);
+      if (value != status_word(0, 0, 1) && offset > 0)
+        fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, value, status_word(0, 0, 1)));
+      else if (value != status_word(0, 0, 1) && value != 16'h0000)
+        fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h or zero", what, value, status_word(0, 0, 1)));
+      else
+        note($sformatf("%s: STATUS = 0x%04h", what, value));
+    end
+  endtask
+
+  // Writes that wait for credits, one unit at a time, then every unit
+  task automatic credit_waits();
+    int units[$];
+    int counts[$];
+    int limits[8];
+    int waited;
+    ring_write(CREDIT_LOW, 16'h4321);
+    ring_write(CREDIT_HIGH, 16'h4321);
+    clocks(40);
+    for (int u = 0; u < 8; u++)
+      limits[u] = u % 4 + 1;
+
+    for (int u = 0; u < 8; u++) begin
+      credit_hold[u] = 1;
+      units.delete();
+      counts.delete();
+      units.push_back(u);
+      counts.push_back(limits[u] + 3);
+      push_bind(record_key(rng.below(32), units, counts));
+      wait_accepted();
+      waited = 0;
+      while (writes_sent[u] - credits_taken[u] < limits[u] && waited < 500) begin
+        @(negedge clk);
+        waited++;
+      end
+      clocks(60);
+      check_status($sformatf("unit %0d at its limit of %0d with writes waiting", u, limits[u]), CREDIT_WAIT,
+                   16'(1 << u));
+      credit_hold[u] = 0;
+      wait_drained();
+    end
+    check_status("credits returned", CREDIT_WAIT, 16'h0000);
+
+    // Every unit at its limit, first with nothing more to send
+    units.delete();
+    counts.delete();
+    for (int u = 0; u < 8; u++) begin
+      credit_hold[u] = 1;
+      units.push_back(u);
+      counts.push_back(limits[u]);
+    end
+    push_bind(record_key(rng.below(32), units, counts));
+    wait_accepted();
+    waited = 0;
+    while (reference.pending_writes() > 0 && waited < 500) begin
+      @(negedge clk);
+      waited++;
+    end
+    clocks(60);
+    check_status("every unit at its limit with no write waiting", CREDIT_WAIT, 16'h0000);
+    for (int u = 0; u < 8; u++)
+      counts[u] = 2;
+    push_bind(record_key(rng.below(32), units, counts));
+    wait_accepted();
+    clocks(120);
+    check_status("every unit at its limit with writes waiting", CREDIT_WAIT, 16'h00FF);
+    status_ring_reset("every unit waiting", CREDIT_WAIT, 16'h00FF);
+    status_writes_ignored("every unit waiting", 16'h0000, 16'h00FF, 0);
+    status_core_reset("every unit waiting");
+    for (int u = 0; u < 8; u++)
+      credit_hold[u] = 0;
+    wait_drained();
+
+    // A limit of zero stops the unit with nothing outstanding
+    ring_write(CREDIT_HIGH, 16'h0321);
+    clocks(40);
+    units.delete();
+    counts.delete();
+    units.push_back(7);
+    counts.push_back(3);
+    push_bind(record_key(rng.below(32), units, counts));
+    wait_accepted();
+    clocks(120);
+    check_status("unit 7 with a credit limit of zero", CREDIT_WAIT, 16'h0080);
+    ring_write(CREDIT_HIGH, 16'h4321);
+    wait_drained();
+    ring_write(CREDIT_LOW, 16'h4444);
+    ring_write(CREDIT_HIGH, 16'h4444);
+    check_status("credits returned", CREDIT_WAIT, 16'h0000);
+  endtask
+
+  // Reads of both registers one after another, until status_reading falls
+  task automatic status_reader();
+    bit [15:0] value;
+    status_readers++;
+    while (status_reading) begin
+      // Send nothing until the node is out of ring reset, because its first valid word is taken as a header
+      while (!ring_rst_n || !ring_sync2)
+        @(posedge ring_clk);
+      ring_read(rng.chance(50) ? STATUS : CREDIT_WAIT, value);
+    end
+    status_readers--;
+  endtask
+
+  // Reads in mid-traffic, with fills and credits held for a while, and across a core reset and a ring reset
+  task automatic status_traffic();
+    key_t pool[$];
+    int checked = status_reads_checked;
+    for (int i = 0; i < 24; i++)
+      pool.push_back(new_key(4 * rng.below(8) + 2, rng.below(SHAPES), i % 8 == 7));
+    set_axi_timing(70, 60, 4, 60);
+    set_credit_delay(2, 30);
+    ring_write(CREDIT_LOW, 16'h2132);
+    ring_write(CREDIT_HIGH, 16'h3213);
+    status_reading = 1;
+    fork
+      status_reader();
+    join_none
+
+    for (int phase = 0; phase < 3; phase++) begin
+      note($sformatf("status reads in mid-traffic, phase %0d", phase));
+      start_traffic(pool, 150, 55, 20);
+      clocks(200);
+      axi_hold_key[pool[rng.below(pool.size())]] = 1;
+      credit_hold[rng.below(8)] = 1;
+      credit_hold[rng.below(8)] = 1;
+      clocks(300);
+      axi_hold_key.delete();
+      for (int u = 0; u < 8; u++)
+        credit_hold[u] = 0;
+      wait_traffic();
+    end
+
+    // Core reset with work in flight and requests waiting
+    note("status reads across a core reset in mid-traffic");
+    start_traffic(pool, 200, 55, 20);
+    clocks(250);
+    stop_traffic = 1;
+    wait_traffic();
+    wait_accepted();
+    stop_traffic = 0;
+    for (int i = 0; i < 3; i++)
+      push_bind(pool[rng.below(pool.size())]);
+    core_reset(rng.range(8, 30));
+    random_traffic(pool, 60, 55, 20, 50, 6);
+
+    // Ring reset with traffic running
+    note("status reads across a ring reset in mid-traffic");
+    start_traffic(pool, 150, 55, 20);
+    clocks(150);
+    ring_reset(rng.range(4, 7), 1, STATUS);
+    wait_traffic();
+    wait_drained();
+    status_reading = 0;
+    while (status_readers > 0)
+      @(negedge clk);
+    ring_idle();
+    note($sformatf("%0d status reads checked in mid-traffic", status_reads_checked - checked));
+  endtask
+
+  task automatic test_status();
+    key_t keys[$];
+    set_axi_timing(100, 100, 2, 12);
+    set_credit_delay(0, 2);
+
+    note("status registers at idle");
+    check_status("idle", STATUS, 16'h0000);
+    check_status("idle", CREDIT_WAIT, 16'h0000);
+    status_writes_ignored("idle", 16'h0000, 16'h0000);
+
+    note("binds in flight from one to eight, and invalidates held");
+    binds_stepped(keys);
+    status_neighbours();
+    status_writes_ignored("eight binds and two invalidates held", status_word(8, 2, fetches_outstanding()), 16'h0000);
+    status_ring_reset("eight binds and two invalidates held", STATUS, status_word(8, 2, fetches_outstanding()));
+    status_core_reset("eight binds and two invalidates held");
+    axi_hold_all = 0;
+    wait_drained();
+    check_status("drained after the core reset", STATUS, 16'h0000);
+
+    note("miss entries from one to four");
+    entries_stepped();
+    status_neighbours();
+    status_ring_reset("every field at its largest", STATUS,
+                      status_word(BINDS_IN_FLIGHT_MAX, INVALIDATES_HELD_MAX, MISS_ENTRIES));
+    axi_hold_all = 0;
+    wait_drained();
+    check_status("drained", STATUS, 16'h0000);
+
+    note("requests and last beats at planned edges");
+    set_axi_timing(100, 100, 2, 4);
+    planned_requests();
+    planned_last_beats();
+
+    note("credit waits");
+    credit_waits();
+
+    status_traffic();
+    wait_drained();
+    check_status("drained", STATUS, 16'h0000);
+    check_status("drained", CREDIT_WAIT, 16'h0000);
+    check_counters(-1, -1);
+    note($sformatf("%0d status reads checked", status_reads_checked));
+  endtask
+
   // Run control
 
   function automatic void read_settings();
@@ -3521,6 +4306,22 @@
     expect_high = 0;
     ring_reads_checked = 0;
     ring_resets = 0;
+    for (int id = 0; id < 4; id++)
+      status_fetch_of_id[id] = -1;
+    for (int u = 0; u < 8; u++)
+      credit_hold[u] = 0;
+    status_serial_base = 0;
+    status_ar_open = 0;
+    status_reset_cycle = -1;
+    status_up_cycle = -1;
+    status_busy_low = 0;
+    status_quiet = -1000;
+    status_reads_checked = 0;
+    status_reading = 0;
+    status_readers = 0;
+    ring_first_packet = -1;
+    expect_status = 0;
+    status_loose = 0;
     set_axi_timing(100, 100, 4, 20);
     set_credit_delay(0, 0);
 
@@ -3549,6 +4350,7 @@
       "records": test_records();
       "deadlock": test_deadlock();
       "random": test_random();
+      "status": test_status();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
 
