--- a/rtl/slc_rank.sv
+++ b/rtl/slc_rank.sv
@@ -125,7 +125,7 @@
     for (int k = 0; k < 4; k++) begin
       for (int i = 0; i < 8; i++) begin
         if (higher[i] == 3'(k) && pt_q[i] != 4'd0) begin
-          slot[k] = {segment_q[i], matched_q[i], 1'(i / 4), charge_q[i], pt_q[i], roi_q[i]};
+          slot[k] = {pt_q[i], roi_q[i], charge_q[i], 1'(i / 4), matched_q[i], segment_q[i]};
         end
       end
     end
