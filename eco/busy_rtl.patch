--- a/rtl/psc_lookup.sv
+++ b/rtl/psc_lookup.sv
@@ -813,6 +813,9 @@
   assign pair_empty = pair_empty_q;
   assign event_hit = event_hit_q;
   assign event_miss = event_miss_q;
-  assign lookup_busy = look_valid_q | pair_valid_q | query_valid_q | (compare_kind_q != NONE) | install_begun_q;
+  // Busy while the unit holds a request, up to the allocation register, since a prefetch's miss entry is taken at
+  // the edge after its compare and counts as busy in the miss unit only from that edge.
+  assign lookup_busy = look_valid_q | pair_valid_q | query_valid_q | (compare_kind_q != NONE) | allocate_valid_q
+                     | install_begun_q;
 
 endmodule
