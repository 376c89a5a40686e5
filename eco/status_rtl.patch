--- a/rtl/psc.sv
+++ b/rtl/psc.sv
@@ -179,6 +179,12 @@
 
   assign front_busy = req_busy | scoreboard_busy | lookup_busy | miss_busy;
 
+  // Status register fields
+  logic [3:0] binds_in_flight;
+  logic [1:0] invalidates_held;
+  logic [2:0] entries_busy;
+  logic [7:0] credit_wait;
+
   // Request intake
   psc_req u_req (
     .clk                 (clk),
@@ -248,6 +254,8 @@
     .mark_block               (mark_block),
     .mark_mask                (mark_mask),
     .release_mask             (release_mask),
+    .binds_in_flight          (binds_in_flight),
+    .invalidates_held         (invalidates_held),
     .scoreboard_busy          (scoreboard_busy)
   );
 
@@ -359,6 +367,7 @@
     .beat_write         (beat_write),
     .install_finish     (install_finish),
     .event_error        (event_error),
+    .entries_busy       (entries_busy),
     .miss_busy          (miss_busy)
   );
 
@@ -469,6 +478,7 @@
     .unit_value       (unit_value),
     .unit_credit      (unit_credit),
     .cfg_credit_limit (cfg_credit_limit),
+    .credit_wait      (credit_wait),
     .store_busy       (store_busy)
   );
 
@@ -522,7 +532,11 @@
     .event_prefetch      (event_prefetch),
     .event_invalidate    (event_invalidate),
     .event_stall         (event_stall),
-    .event_error         (event_error)
+    .event_error         (event_error),
+    .status_binds        (binds_in_flight),
+    .status_invalidates  (invalidates_held),
+    .status_misses       (entries_busy),
+    .status_credit_wait  (credit_wait)
   );
 
   // Gate port handshakes with the synchronized reset
--- a/rtl/psc_config.sv
+++ b/rtl/psc_config.sv
@@ -21,7 +21,11 @@
   input  logic        event_prefetch,
   input  logic        event_invalidate,
   input  logic        event_stall,
-  input  logic        event_error
+  input  logic        event_error,
+  input  logic [3:0]  status_binds,
+  input  logic [1:0]  status_invalidates,
+  input  logic [2:0]  status_misses,
+  input  logic [7:0]  status_credit_wait
 );
 
   localparam int COUNTERS = 7;
@@ -182,6 +186,8 @@
       8'h01: read_value = {9'h000, axi_attr_q};
       8'h02: read_value = credit_low_q;
       8'h03: read_value = credit_high_q;
+      8'h04: read_value = {7'h00, status_misses, status_invalidates, status_binds};
+      8'h05: read_value = {8'h00, status_credit_wait};
       default: ;
     endcase
     for (int i = 0; i < COUNTERS; i++) begin
--- a/rtl/psc_drain.sv
+++ b/rtl/psc_drain.sv
@@ -16,6 +16,7 @@
   output logic [255:0] unit_value,
   input  logic [7:0]   unit_credit,
   input  logic [31:0]  cfg_credit_limit,
+  output logic [7:0]   credit_wait,
   output logic         store_busy
 );
 
@@ -108,11 +109,14 @@
   end
 
   // Hold a write that has no credit yet
+  // The status register reads the held flags' next state. It is zero in reset, where every read is discarded.
+  logic [7:0] held_next;
+
+  assign held_next = rst ? 8'd0 : pending & ~send;
+  assign credit_wait = held_next;
+
   always_ff @(posedge read_clock) begin
-    if (rst)
-      held_valid <= 8'd0;
-    else
-      held_valid <= pending & ~send;
+    held_valid <= held_next;
   end
 
   always_ff @(posedge read_clock) begin
--- a/rtl/psc_miss.sv
+++ b/rtl/psc_miss.sv
@@ -59,6 +59,7 @@
   input  logic         install_finish,
 
   output logic         event_error,
+  output logic [2:0]   entries_busy,
   output logic         miss_busy
 );
 
@@ -121,6 +122,7 @@
   end
 
   assign miss_busy = |entry_busy;
+  assign entries_busy = 3'(entry_busy[0]) + 3'(entry_busy[1]) + 3'(entry_busy[2]) + 3'(entry_busy[3]);
 
   // Gate the clocks
   logic miss_clock;
--- a/rtl/psc_scoreboard.sv
+++ b/rtl/psc_scoreboard.sv
@@ -46,6 +46,10 @@
   output logic [7:0]  mark_mask,
   output logic [7:0]  release_mask,
 
+  // Status
+  output logic [3:0]  binds_in_flight,
+  output logic [1:0]  invalidates_held,
+
   output logic        scoreboard_busy
 );
 
@@ -88,6 +92,8 @@
   assign bind_level = count_q + {3'd0, bind_valid} - {3'd0, bind_done};
   assign invalidate_level = held_count + {1'b0, invalidate_valid} - {1'b0, invalidate_effect};
   assign release_mask = bind_done ? (8'd1 << head_q) : 8'd0;
+  assign binds_in_flight = count_q;
+  assign invalidates_held = held_count;
 
   // Place a new invalidate
   logic       new_index;
