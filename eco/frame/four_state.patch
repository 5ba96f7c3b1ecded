--- a/tests/four_state/slc_four_state_tb.sv
+++ b/tests/four_state/slc_four_state_tb.sv
@@ -181,7 +181,7 @@
       check_outputs("core_clk");
       if (cand_strobe === 1'b1)
         strobes_seen++;
-      if (cand_strobe === 1'b1 && cand_frame[11:8] !== 4'd0)
+      if (cand_strobe === 1'b1 && cand_frame[18:15] !== 4'd0)
         filled_frames++;
     end
   end
