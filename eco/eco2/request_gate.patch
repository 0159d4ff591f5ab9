--- a/rtl/mle_renumber.sv
+++ b/rtl/mle_renumber.sv
@@ -363,7 +363,11 @@
   // An operation that has waited 1,024 cycles goes ahead of headers and posts.
   logic [9:0] wait_q;
 
-  assign op_request = ~hold_q & (((phase_q == PHASE_SCAN) & ~issued_q[8]) | (phase_q == PHASE_REWRITE));
+  // The request is also gated by the live count, so that an urgent scan
+  // cannot issue in the cycle in which the count has fallen but the state
+  // has not yet gone back to waiting. Not buildable from spares within the
+  // clock period, so it waits for the next layout from synthesis.
+  assign op_request = active & ~hold_q & (((phase_q == PHASE_SCAN) & ~issued_q[8]) | (phase_q == PHASE_REWRITE));
   assign op_urgent = (wait_q == URGENT_WAIT);
   assign op_rewrite = (phase_q == PHASE_REWRITE);
   assign op_set = op_rewrite ? best_handle_q[7:0] : issued_q[7:0];
