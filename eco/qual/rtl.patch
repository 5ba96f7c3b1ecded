--- a/rtl/slc.sv
+++ b/rtl/slc.sv
@@ -60,6 +60,7 @@
 
   logic [1:0]  sector_mask;
   logic [1:0]  coin_req;
+  logic [1:0]  q1_veto;
   logic        sw_lead;
   logic [11:0] orbit_len;
   logic [3:0]  pt_thr1;
@@ -129,6 +130,7 @@
     .core_ready     (core_ready),
     .sector_mask    (sector_mask),
     .coin_req       (coin_req),
+    .q1_veto        (q1_veto),
     .sw_lead        (sw_lead),
     .orbit_len      (orbit_len),
     .pt_thr1        (pt_thr1),
@@ -171,6 +173,7 @@
   logic [11:0]     crossing_bcid;
   logic            crossing_error;
   logic [1:0]      crossing_coin_req;
+  logic [1:0]      crossing_q1_veto;
   logic [3:1][3:0] crossing_pt_thr;
 
   slc_align u_align (
@@ -185,6 +188,7 @@
     .sw_frame          (sw_frame),
     .sector_mask       (sector_mask),
     .coin_req          (coin_req),
+    .q1_veto           (q1_veto),
     .sw_lead           (sw_lead),
     .orbit_len         (orbit_len),
     .pt_thr1           (pt_thr1),
@@ -203,6 +207,7 @@
     .crossing_bcid     (crossing_bcid),
     .crossing_error    (crossing_error),
     .crossing_coin_req (crossing_coin_req),
+    .crossing_q1_veto  (crossing_q1_veto),
     .crossing_pt_thr   (crossing_pt_thr),
     .count_crossing    (count_crossing),
     .count_error       (count_error),
@@ -316,6 +321,7 @@
     .scan_en       (scan_en),
     .pair_token    (token[4]),
     .best_token    (token[5]),
+    .q1_veto       (crossing_q1_veto[0]),
     .window        (window_a),
     .segments      (segment_frame[21*MATCH_SEGMENTS-1:0]),
     .level         (level_a),
@@ -330,6 +336,7 @@
     .scan_en       (scan_en),
     .pair_token    (token[4]),
     .best_token    (token[5]),
+    .q1_veto       (crossing_q1_veto[1]),
     .window        (window_b),
     .segments      (segment_frame[335 -: 21*MATCH_SEGMENTS]),
     .level         (level_b),
--- a/rtl/slc_align.sv
+++ b/rtl/slc_align.sv
@@ -16,6 +16,7 @@
 
   input  logic [1:0]           sector_mask,
   input  logic [1:0]           coin_req,
+  input  logic [1:0]           q1_veto,
   input  logic                 sw_lead,
   input  logic [11:0]          orbit_len,
   input  logic [3:0]           pt_thr1,
@@ -36,6 +37,7 @@
   output logic [11:0]          crossing_bcid,
   output logic                 crossing_error,
   output logic [1:0]           crossing_coin_req,
+  output logic [1:0]           crossing_q1_veto,
   output logic [3:1][3:0]      crossing_pt_thr,
 
   output logic                 count_crossing,
@@ -131,6 +133,16 @@
 
   assign crossing_mask = mask_q;
 
+  // Both Q1_VETO stages are spare flops on the free clock, so each holds
+  // through an enable instead of a clock gate.
+  logic [1:0] q1_veto_q;
+
+  always_ff @(posedge core_clk) begin
+    if (bw_accept) begin
+      q1_veto_q <= q1_veto;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Cycle 1: alignment checks
   // ---------------------------------------------------------------------------
@@ -180,6 +192,16 @@
     end
   end
 
+  // The arrays read the veto in cycle 4, after the next crossing may have
+  // reloaded q1_veto_q at edge 4, so it is carried once more here.
+  logic [1:0] match_q1_veto_q;
+
+  always_ff @(posedge core_clk) begin
+    if (token_q[1]) begin
+      match_q1_veto_q <= q1_veto_q;
+    end
+  end
+
   assign segment_frame  = segment_q;
   assign count_crossing = token_q[2];
   assign count_error    = token_q[2] & |cause_q;
@@ -227,6 +249,7 @@
   assign crossing_bcid     = cand_bcid_q;
   assign crossing_error    = cand_error_q;
   assign crossing_coin_req = cand_coin_req_q;
+  assign crossing_q1_veto  = match_q1_veto_q;
   assign crossing_pt_thr   = cand_pt_thr_q;
 
 endmodule
--- a/rtl/slc_csr.sv
+++ b/rtl/slc_csr.sv
@@ -20,6 +20,7 @@
 
   output logic [1:0]  sector_mask,
   output logic [1:0]  coin_req,
+  output logic [1:0]  q1_veto,
   output logic        sw_lead,
   output logic [11:0] orbit_len,
   output logic [3:0]  pt_thr1,
@@ -222,6 +223,16 @@
     end
   end
 
+  // Q1_VETO is built from spare flops on the free clock, so it is written
+  // through an enable instead of config_clock.
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      q1_veto <= 2'b00;
+    end else if (register_write & (index == 4'h2)) begin
+      q1_veto <= wdata_q[3:2];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Error cause and counters
   // ---------------------------------------------------------------------------
@@ -270,7 +281,7 @@
     case (index)
       4'h0:    read_data = BLOCK_ID;
       4'h1:    read_data = {30'd0, sector_mask};
-      4'h2:    read_data = {30'd0, coin_req};
+      4'h2:    read_data = {28'd0, q1_veto, coin_req};
       4'h3:    read_data = {31'd0, sw_lead};
       4'h4:    read_data = {20'd0, orbit_len};
       4'h5:    read_data = {28'd0, pt_thr1};
--- a/rtl/slc_match.sv
+++ b/rtl/slc_match.sv
@@ -11,6 +11,7 @@
 
   input  logic                  pair_token,
   input  logic                  best_token,
+  input  logic                  q1_veto,
   input  logic [3:0][59:0]      window,
   input  logic [MATCH_SEGMENTS-1:0][20:0] segments,
 
@@ -34,11 +35,20 @@
     assign quality[s] = segments[s][20:18];
   end
 
+  // The veto clears quality bit 0 on the window tests' inputs only, one gated
+  // copy a segment. quality_q keeps the raw value, because a cleared bit 0
+  // would turn quality 3 into 2 and change the best segment.
+  logic [MATCH_SEGMENTS-1:0][20:0] tested_segment;
+
+  for (genvar s = 0; s < MATCH_SEGMENTS; s++) begin : g_veto
+    assign tested_segment[s] = {segments[s][20:19], segments[s][18] & ~q1_veto, segments[s][17:0]};
+  end
+
   for (genvar c = 0; c < 4; c++) begin : g_candidate
     for (genvar s = 0; s < MATCH_SEGMENTS; s++) begin : g_segment
       slc_match_pair u_pair (
         .window  (window[c]),
-        .segment (segments[s]),
+        .segment (tested_segment[s]),
         .pass    (pass[c][s])
       );
     end
