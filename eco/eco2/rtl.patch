--- a/rtl/mle_renumber.sv
+++ b/rtl/mle_renumber.sv
@@ -297,6 +297,15 @@
           end
         endcase
       end
+
+      // ECO 2: a pass ends as soon as its source quarter is empty, ahead of
+      // every other branch. Only the state goes back to waiting: the other
+      // pass registers are cleared by the next pass start and read by
+      // nothing while the engine waits. A pass starts only with the count
+      // above zero, so this never meets pass_start.
+      if (!active) begin
+        phase_q <= PHASE_WAIT;
+      end
     end
   end
 
