--- a/tb/slc_tb_pkg.sv
+++ b/tb/slc_tb_pkg.sv
@@ -422,8 +422,8 @@
       if (pt[i] != 4'd0) begin
         ranked++;
         if (higher < 4)
-          frame[19*higher +: 19] = {best[i], is_matched[i], 1'(i / 4), candidate_of(bw_frame, i)[16], pt[i],
-                                    candidate_of(bw_frame, i)[7:0]};
+          frame[19*higher +: 19] = {pt[i], candidate_of(bw_frame, i)[7:0], candidate_of(bw_frame, i)[16],
+                                    1'(i / 4), is_matched[i], best[i]};
       end
     end
     if (ranked > 4)
--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -723,13 +723,13 @@
     real         stream_start;
     logic [15:0] config_addr [7];
 
-    files[0] = "tests/cases/workload_config.hex";
-    files[1] = "tests/cases/workload_win_a.hex";
-    files[2] = "tests/cases/workload_win_b.hex";
-    files[3] = "tests/cases/workload_pt_a.hex";
-    files[4] = "tests/cases/workload_pt_b.hex";
-    files[5] = "tests/cases/workload_in.hex";
-    files[6] = "tests/cases/workload_out.hex";
+    files[0] = "build/frame/design/tests/cases/workload_config.hex";
+    files[1] = "build/frame/design/tests/cases/workload_win_a.hex";
+    files[2] = "build/frame/design/tests/cases/workload_win_b.hex";
+    files[3] = "build/frame/design/tests/cases/workload_pt_a.hex";
+    files[4] = "build/frame/design/tests/cases/workload_pt_b.hex";
+    files[5] = "build/frame/design/tests/cases/workload_in.hex";
+    files[6] = "build/frame/design/tests/cases/workload_out.hex";
     foreach (files[i])
       if (!file_present(files[i])) begin
         fail($sformatf("vector file %s missing", files[i]));
