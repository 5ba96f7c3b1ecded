--- a/tb/slc_tb_pkg.sv
+++ b/tb/slc_tb_pkg.sv
@@ -68,7 +68,12 @@
   localparam int COVER_B_LAST       = 30;
   localparam int COVER_A_BEYOND     = 31;
   localparam int COVER_B_BEYOND     = 32;
-  localparam int COVER_FLAGS        = 33;
+  localparam int COVER_VETO_A       = 33;
+  localparam int COVER_VETO_B       = 34;
+  localparam int COVER_SPARED_A     = 35;
+  localparam int COVER_SPARED_B     = 36;
+  localparam int COVER_VETO_RANK    = 37;
+  localparam int COVER_FLAGS        = 38;
 
   typedef logic [63:0] cover_t;
 
@@ -78,9 +83,13 @@
   localparam cover_t COVER_EDGES_B = cover_t'(1) << COVER_B_SHARED_LOW | cover_t'(1) << COVER_B_SHARED_TOP |
                                      cover_t'(1) << COVER_B_OWN_FIRST | cover_t'(1) << COVER_B_LAST |
                                      cover_t'(1) << COVER_B_BEYOND;
+  localparam cover_t COVER_VETO_CASES = cover_t'(1) << COVER_VETO_A | cover_t'(1) << COVER_VETO_B |
+                                        cover_t'(1) << COVER_SPARED_A | cover_t'(1) << COVER_SPARED_B |
+                                        cover_t'(1) << COVER_VETO_RANK;
 
   typedef struct packed {
     logic [1:0]  sector_mask;
+    logic [1:0]  q1_veto;
     logic [1:0]  coin_req;
     logic        sw_lead;
     logic [11:0] orbit_len;
@@ -92,6 +101,7 @@
   function automatic config_t config_reset();
     config_t value;
     value.sector_mask = 2'b11;
+    value.q1_veto     = 2'b00;
     value.coin_req    = 2'b11;
     value.sw_lead     = 1'b0;
     value.orbit_len   = 12'd3564;
@@ -105,7 +115,7 @@
   function automatic logic [31:0] config_read(config_t value, logic [15:0] addr);
     case (addr)
       ADDR_SECTOR_MASK: return {30'd0, value.sector_mask};
-      ADDR_COIN_REQ:    return {30'd0, value.coin_req};
+      ADDR_COIN_REQ:    return {28'd0, value.q1_veto, value.coin_req};
       ADDR_SW_LEAD:     return {31'd0, value.sw_lead};
       ADDR_ORBIT_LEN:   return {20'd0, value.orbit_len};
       ADDR_PT_THR1:     return {28'd0, value.pt_thr1};
@@ -119,7 +129,10 @@
     config_t result = value;
     case (addr)
       ADDR_SECTOR_MASK: result.sector_mask = data[1:0];
-      ADDR_COIN_REQ:    result.coin_req    = data[1:0];
+      ADDR_COIN_REQ: begin
+        result.coin_req = data[1:0];
+        result.q1_veto  = data[3:2];
+      end
       ADDR_SW_LEAD:     result.sw_lead     = data[0];
       ADDR_ORBIT_LEN:   result.orbit_len   = data[11:0];
       ADDR_PT_THR1:     result.pt_thr1     = data[3:0];
@@ -198,7 +211,7 @@
   endfunction
 
   // Window test of one segment at threshold 1 to 3
-  function automatic bit segment_passes(logic [20:0] segment, logic [63:0] window, int threshold);
+  function automatic bit segment_passes(logic [20:0] segment, logic [63:0] window, int threshold, bit veto);
     // verilator no_inline_task
     int eta_width;
     int phi_width;
@@ -220,7 +233,7 @@
         angle_width = int'(window[59:55]);
       end
     endcase
-    if (segment[20:18] == 3'd0)
+    if (segment[20:18] == 3'd0 || (veto && segment[20:18] == 3'd1))
       return 1'b0;
     if (distance(int'(segment[6:0]), int'(window[6:0])) > eta_width)
       return 1'b0;
@@ -237,6 +250,7 @@
       input  logic [63:0]  window,
       input  int           first,
       input  int           last,
+      input  bit           veto,
       output int           level,
       output int           best,
       output int           ties);
@@ -248,11 +262,11 @@
     best_quality = -1;
     for (int threshold = 3; threshold >= 1 && level == 0; threshold--)
       for (int s = first; s <= last; s++)
-        if (segment_passes(segment_of(sw_frame, s), window, threshold))
+        if (segment_passes(segment_of(sw_frame, s), window, threshold, veto))
           level = threshold;
     if (level > 0)
       for (int s = first; s <= last; s++)
-        if (segment_passes(segment_of(sw_frame, s), window, level)) begin
+        if (segment_passes(segment_of(sw_frame, s), window, level, veto)) begin
           int quality = int'(segment_of(sw_frame, s)[20:18]);
           if (quality == best_quality)
             ties++;
@@ -309,23 +323,25 @@
       int          wider_level;
       int          wider_best;
       int          wider_ties;
+      bit          veto;
 
       candidate = candidate_of(bw_frame, i);
       sector = i / 4;
+      veto = cfg.q1_veto[sector];
       first = (sector == 0) ? 0 : 16 - MATCH_SEGMENTS;
       last = (sector == 0) ? MATCH_SEGMENTS - 1 : 15;
 
       // Match level and best segment
-      match_range(sw_frame, window[i], first, last, level, best_segment, passing_best);
+      match_range(sw_frame, window[i], first, last, veto, level, best_segment, passing_best);
       best[i] = 4'(best_segment);
 
       // Result with the next segment past the sector edge, for coverage
       wider_level = level;
       wider_best = best_segment;
       if (sector == 0 && last < 15)
-        match_range(sw_frame, window[i], first, last + 1, wider_level, wider_best, wider_ties);
+        match_range(sw_frame, window[i], first, last + 1, veto, wider_level, wider_best, wider_ties);
       if (sector == 1 && first > 0)
-        match_range(sw_frame, window[i], first - 1, last, wider_level, wider_best, wider_ties);
+        match_range(sw_frame, window[i], first - 1, last, veto, wider_level, wider_best, wider_ties);
 
       // pT code and coincidence
       code = int'(pt_word[i][4*pt_code_select(candidate) +: 4]);
@@ -366,7 +382,7 @@
           coverage[COVER_CODE_ZERO] = 1'b1;
         if (level > 0)
           coverage[COVER_LEVEL1 + level - 1] = 1'b1;
-        if (level > 1 && !segment_passes(segment_of(sw_frame, int'(best[i])), window[i], 1))
+        if (level > 1 && !segment_passes(segment_of(sw_frame, int'(best[i])), window[i], 1, veto))
           coverage[COVER_NOT_NESTED] = 1'b1;
         if (level > 0 && passing_best > 1)
           coverage[COVER_QUALITY_TIE] = 1'b1;
@@ -400,6 +416,14 @@
         end
         if (wider_level != level || (level > 0 && wider_best != best_segment))
           coverage[sector ? COVER_B_BEYOND : COVER_A_BEYOND] = 1'b1;
+
+        // Quality 3 chosen over an earlier passing quality 2 under the veto
+        if (veto && is_matched[i] && segment_of(sw_frame, best_segment)[20:18] == 3'd3)
+          for (int s = first; s < best_segment; s++) begin
+            logic [20:0] earlier = segment_of(sw_frame, s);
+            if (earlier[20:18] == 3'd2 && segment_passes(earlier, window[i], level, veto))
+              coverage[COVER_VETO_RANK] = 1'b1;
+          end
       end
       if (!is_matched[i])
         best[i] = '0;
@@ -607,6 +631,11 @@
       COVER_B_LAST:       return $sformatf("sector B best segment %0d", 15);
       COVER_A_BEYOND:     return $sformatf("sector A, segment %0d would change the match", MATCH_SEGMENTS);
       COVER_B_BEYOND:     return $sformatf("sector B, segment %0d would change the match", 15 - MATCH_SEGMENTS);
+      COVER_VETO_A:       return "sector A frame changed by its veto";
+      COVER_VETO_B:       return "sector B frame changed by its veto";
+      COVER_SPARED_A:     return "sector A frame kept under the sector B veto";
+      COVER_SPARED_B:     return "sector B frame kept under the sector A veto";
+      COVER_VETO_RANK:    return "quality 3 chosen over an earlier quality 2 under the veto";
       default:            return "unknown";
     endcase
   endfunction
--- a/tb/slc_tb_scoreboard.sv
+++ b/tb/slc_tb_scoreboard.sv
@@ -152,6 +152,8 @@
   int          caught_okay;
   int          caught_error;
   int          caught_latest;
+  int          split_crossings;
+  int          split_visible;
   cover_t      cover_seen;
   bit          verbose;
 
@@ -224,6 +226,8 @@
     caught_okay = 0;
     caught_error = 0;
     caught_latest = 0;
+    split_crossings = 0;
+    split_visible = 0;
     cover_seen = '0;
     verbose = $test$plusargs("verbose");
   end
@@ -455,6 +459,7 @@
     bit      differs = !missing && held_bcid != bw_bcid;
     bit      out_of_sequence = last_valid && !last_error && int'(bw_bcid) != next_bcid(last_bcid, cfg.orbit_len);
     expect_t item;
+    int      split = 0;
 
     item = '0;
     item.due = cycle + LATENCY;
@@ -495,8 +500,55 @@
           cover_seen |= coverage;
       end
       item.options = 4'(count);
+      cover_veto(options[0], item.frame[0]);
+      split = split_value(bases, base_count, item);
     end
     expected.push_back(item);
+    if (split > 0)
+      split_crossings++;
+    if (split > 1)
+      split_visible++;
+  endfunction
+
+  // Whether each sector's veto bit shows in this frame
+  function automatic void cover_veto(config_t option, logic [75:0] frame);
+    for (int s = 0; s < 2; s++)
+      if (option.q1_veto != 2'b00) begin
+        config_t flipped = option;
+        cover_t  unused;
+        flipped.q1_veto[s] = !option.q1_veto[s];
+        if (predict_with(flipped, unused) != frame) begin
+          if (option.q1_veto[s])
+            cover_seen[COVER_VETO_A + s] = 1'b1;
+          else
+            cover_seen[COVER_SPARED_A + s] = 1'b1;
+        end
+      end
+  endfunction
+
+  // 1 for a crossing during a COIN_REQ write that changes both fields, 2
+  // where bits 1:0 of one value with the veto of the other also give a frame
+  // that no allowed value gives
+  function automatic int split_value(config_t bases [3], int base_count, expect_t item);
+    int result = 0;
+    for (int a = 0; a < base_count; a++)
+      for (int b = 0; b < base_count; b++)
+        if (bases[a].coin_req != bases[b].coin_req && bases[a].q1_veto != bases[b].q1_veto) begin
+          config_t     mixed = bases[a];
+          cover_t      unused;
+          logic [75:0] frame;
+          bit          allowed = 1'b0;
+          mixed.q1_veto = bases[b].q1_veto;
+          frame = predict_with(mixed, unused);
+          for (int k = 0; k < int'(item.options); k++)
+            if (frame == item.frame[k])
+              allowed = 1'b1;
+          if (!allowed)
+            result = 2;
+          else if (result == 0)
+            result = 1;
+        end
+    return result;
   endfunction
 
   function automatic logic [75:0] predict_with(config_t option, output cover_t coverage);
--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -18,6 +18,7 @@
   localparam int  WORKLOAD_MAX    = 1024;
   localparam int  SWEEP_ROUNDS    = 4;
   localparam int  SWEEP_CROSSINGS = 250;
+  localparam int  VETO_CROSSINGS  = 600;
 
   // ---------------------------------------------------------------------------
   // Clocks
@@ -647,6 +648,7 @@
   int     sw_lead;
   bit     cover_required;
   cover_t edges_required;
+  cover_t veto_required;
 
   task automatic start_run();
     // Inputs defined before the first reset
@@ -677,9 +679,12 @@
     u_score.report();
     if (cover_required)
       for (int flag = 0; flag < COVER_FLAGS; flag++)
-        if (flag != COVER_MASKED && flag != COVER_ERROR && !u_score.cover_seen[flag])
+        if (flag != COVER_MASKED && flag != COVER_ERROR && !COVER_VETO_CASES[flag] && !u_score.cover_seen[flag])
           fail($sformatf("case not reached: %s", cover_name(flag)));
     for (int flag = 0; flag < COVER_FLAGS; flag++)
+      if (veto_required[flag] && !u_score.cover_seen[flag])
+        fail($sformatf("veto case not reached: %s", cover_name(flag)));
+    for (int flag = 0; flag < COVER_FLAGS; flag++)
       if (edges_required[flag] && !u_score.cover_seen[flag])
         fail($sformatf("sector edge not reached: %s", cover_name(flag)));
     $display("scoreboard: %0d of %0d sector edge cases reached",
@@ -723,13 +728,13 @@
     real         stream_start;
     logic [15:0] config_addr [7];
 
-    files[0] = "build/frame/design/tests/cases/workload_config.hex";
-    files[1] = "build/frame/design/tests/cases/workload_win_a.hex";
-    files[2] = "build/frame/design/tests/cases/workload_win_b.hex";
-    files[3] = "build/frame/design/tests/cases/workload_pt_a.hex";
-    files[4] = "build/frame/design/tests/cases/workload_pt_b.hex";
-    files[5] = "build/frame/design/tests/cases/workload_in.hex";
-    files[6] = "build/frame/design/tests/cases/workload_out.hex";
+    files[0] = "build/qual/design/tests/cases/workload_config.hex";
+    files[1] = "build/qual/design/tests/cases/workload_win_a.hex";
+    files[2] = "build/qual/design/tests/cases/workload_win_b.hex";
+    files[3] = "build/qual/design/tests/cases/workload_pt_a.hex";
+    files[4] = "build/qual/design/tests/cases/workload_pt_b.hex";
+    files[5] = "build/qual/design/tests/cases/workload_in.hex";
+    files[6] = "build/qual/design/tests/cases/workload_out.hex";
     foreach (files[i])
       if (!file_present(files[i])) begin
         fail($sformatf("vector file %s missing", files[i]));
@@ -1015,7 +1020,7 @@
     make_profiles(1, PROFILES);
     load_profiles(0);
     load_profiles(1);
-    u_ahb.write_ok(ADDR_COIN_REQ, 32'($urandom_range(3)));
+    u_ahb.write_ok(ADDR_COIN_REQ, 32'($urandom_range(15)));
     u_ahb.write_ok(ADDR_SECTOR_MASK, 32'h0);
     irregular_stream(0, 110);
     read_counters();
@@ -1201,7 +1206,7 @@
     // Configuration written while crossings arrive
     for (int i = 0; i < 12; i++) begin
       case ($urandom_range(4))
-        0: u_ahb.write_ok(ADDR_COIN_REQ, 32'($urandom_range(3)));
+        0: u_ahb.write_ok(ADDR_COIN_REQ, 32'($urandom_range(15)));
         1: u_ahb.write_ok(ADDR_PT_THR1, 32'($urandom_range(15)));
         2: u_ahb.write_ok(ADDR_PT_THR2, 32'($urandom_range(15)));
         3: u_ahb.write_ok(ADDR_PT_THR3, 32'($urandom_range(15)));
@@ -1420,10 +1425,15 @@
   // ---------------------------------------------------------------------------
 
   // Transfer whose phases the reset sweeps, on the masked sector B for tables.
-  // PT_THR2 is written below its reset value and COIN_REQ is never 3 here, so
-  // that a read answered before a core reset differs from one after it.
+  // PT_THR2 is written below its reset value and bits 1:0 of COIN_REQ are
+  // never 3 here, so that a read answered before a core reset differs from
+  // one after it.
   logic [15:0] victim_addr;
 
+  function automatic logic [31:0] coin_req_unlike_reset();
+    return {28'd0, 2'($urandom_range(3)), 2'($urandom_range(2))};
+  endfunction
+
   task automatic reset_victim(input int kind);
     int          result;
     logic [31:0] data;
@@ -1455,7 +1465,7 @@
     make_profiles(0, PROFILES);
     load_profiles(0);
     u_ahb.write_ok(ADDR_SECTOR_MASK, 32'h2);
-    u_ahb.write_ok(ADDR_COIN_REQ, 32'($urandom_range(2)));
+    u_ahb.write_ok(ADDR_COIN_REQ, coin_req_unlike_reset());
     traffic_defaults();
     traffic_random_sectors[1] = 1'b1;
     fork
@@ -1472,7 +1482,7 @@
       u_ahb.read_any(window_addr(1, i % 2, i, i / 4));
     u_ahb.read_any(victim_addr);
     u_ahb.read_any(ADDR_PT_THR2);
-    u_ahb.write_ok(ADDR_COIN_REQ, 32'($urandom_range(2)));
+    u_ahb.write_ok(ADDR_COIN_REQ, coin_req_unlike_reset());
   endtask
 
   task automatic test_reset_core();
@@ -1546,6 +1556,152 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test: quality-1 veto
+  // ---------------------------------------------------------------------------
+
+  // Random crossing with most segments at quality 1 to 3, so that most frames
+  // show both the veto and bits 1:0 of COIN_REQ
+  function automatic void veto_crossing(output logic [143:0] bw_value, output logic [335:0] sw_value);
+    bit no_random [2];
+    no_random[0] = 1'b0;
+    no_random[1] = 1'b0;
+    make_crossing($urandom_range(8, 2), no_random, bw_value, sw_value);
+    for (int s = 0; s < 16; s++)
+      case ($urandom_range(5))
+        0, 1, 2: sw_value[21*s + 18 +: 3] = 3'd1;
+        3:       sw_value[21*s + 18 +: 3] = 3'd2;
+        4:       sw_value[21*s + 18 +: 3] = 3'd3;
+        default: ;
+      endcase
+  endfunction
+
+  // Directed crossings on profile 0 of each sector, whose threshold 1 is wide
+  // and thresholds 2 and 3 take the centre only
+  task automatic make_veto_directed();
+    logic [143:0] bw_value;
+    logic [335:0] sw_value;
+    logic [63:0]  window_a;
+    logic [63:0]  window_b;
+
+    window_a = profile_window[0][0][0];
+    window_b = profile_window[1][0][0];
+    bw_value = '0;
+    bw_value[17:0] = profile_candidate(0, 0);
+    bw_value[89:72] = profile_candidate(1, 0);
+    directed_count = 0;
+
+    // Quality 1 alone
+    sw_value = '0;
+    sw_value[21*2 +: 21] = at_centre(window_a, 0, window_a[17:13], 1);
+    sw_value[21*13 +: 21] = at_centre(window_b, 0, window_b[17:13], 1);
+    directed_bw[directed_count] = bw_value;
+    directed_sw[directed_count++] = sw_value;
+
+    // Quality 1 at threshold 3, quality 2 at threshold 1 only
+    sw_value = '0;
+    sw_value[21*1 +: 21] = at_centre(window_a, 0, window_a[17:13], 1);
+    sw_value[21*3 +: 21] = at_centre(window_a, 1, window_a[17:13], 2);
+    sw_value[21*12 +: 21] = at_centre(window_b, 0, window_b[17:13], 1);
+    sw_value[21*14 +: 21] = at_centre(window_b, 1, window_b[17:13], 2);
+    directed_bw[directed_count] = bw_value;
+    directed_sw[directed_count++] = sw_value;
+
+    // Quality 2 and 3 both at threshold 3, quality 3 the later segment
+    sw_value = '0;
+    sw_value[21*0 +: 21] = at_centre(window_a, 0, window_a[17:13], 1);
+    sw_value[21*3 +: 21] = at_centre(window_a, 0, window_a[17:13], 2);
+    sw_value[21*8 +: 21] = at_centre(window_a, 0, window_a[17:13], 3);
+    sw_value[21*11 +: 21] = at_centre(window_b, 0, window_b[17:13], 2);
+    sw_value[21*12 +: 21] = at_centre(window_b, 0, window_b[17:13], 1);
+    sw_value[21*15 +: 21] = at_centre(window_b, 0, window_b[17:13], 3);
+    directed_bw[directed_count] = bw_value;
+    directed_sw[directed_count++] = sw_value;
+  endtask
+
+  logic [11:0] veto_bcid;
+
+  task automatic veto_schedule(input int crossings, input bit directed_first);
+    logic [143:0] bw_value;
+    logic [335:0] sw_value;
+    int           at;
+
+    schedule_clear();
+    at = 2;
+    for (int n = 0; n < crossings; n++) begin
+      if (directed_first && n < directed_count) begin
+        bw_value = directed_bw[n];
+        sw_value = directed_sw[n];
+      end else begin
+        veto_crossing(bw_value, sw_value);
+      end
+      schedule_bw(at, veto_bcid, bw_value);
+      schedule_sw(at, veto_bcid, sw_value);
+      veto_bcid = 12'((int'(veto_bcid) + 1) % 3564);
+      at += 3;
+    end
+  endtask
+
+  task automatic test_veto();
+    logic [3:0] value;
+    bit         playing;
+    int         writes;
+
+    edges_required = '0;
+    make_profiles(0, PROFILES);
+    make_profiles(1, PROFILES);
+    load_profiles(0);
+    load_profiles(1);
+    u_ahb.write_ok(ADDR_PT_THR1, 32'd4);
+    u_ahb.write_ok(ADDR_PT_THR2, 32'd8);
+    u_ahb.write_ok(ADDR_PT_THR3, 32'd12);
+    u_ahb.write_ok(ADDR_SECTOR_MASK, 32'h0);
+    make_veto_directed();
+    veto_bcid = 12'($urandom_range(3000));
+
+    // Every COIN_REQ value at rest: each veto bit alone, both and neither
+    for (int round = 0; round < 16; round++) begin
+      value = 4'(round);
+      u_ahb.write_ok(ADDR_COIN_REQ, 32'(value));
+      u_ahb.read_check(ADDR_COIN_REQ, 32'(value));
+      veto_schedule(directed_count + 16, 1'b1);
+      schedule_play();
+      core_quiet(12);
+    end
+
+    // COIN_REQ written during back-to-back crossings. Most writes invert both
+    // fields, starting with 0x0 to 0xF, so that a crossing given bits 1:0 of
+    // one value and the veto of the other shows in its frame.
+    u_ahb.write_ok(ADDR_COIN_REQ, 32'h0);
+    value = 4'h0;
+    writes = 0;
+    veto_schedule(VETO_CROSSINGS, 1'b0);
+    playing = 1'b1;
+    fork
+      begin
+        schedule_play();
+        playing = 1'b0;
+      end
+      while (playing) begin
+        value = (writes % 4 == 3) ? 4'($urandom) : value ^ 4'hF;
+        u_ahb.write_ok(ADDR_COIN_REQ, 32'(value));
+        writes++;
+        if ($urandom_range(3) == 0)
+          u_ahb.read_any(ADDR_COIN_REQ);
+        u_ahb.idle($urandom_range(3));
+      end
+    join
+    core_quiet(12);
+    u_ahb.read_check(ADDR_COIN_REQ, 32'(value));
+
+    $display("veto: %0d COIN_REQ writes during traffic, %0d crossings within them, %0d would show a split value",
+             writes, u_score.split_crossings, u_score.split_visible);
+    if (u_score.split_visible < writes)
+      fail($sformatf("%0d crossings within %0d COIN_REQ writes would show a split value, fewer than the writes",
+                     u_score.split_visible, writes));
+    veto_required = COVER_VETO_CASES;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -1563,6 +1719,7 @@
     sample_cycle = 0;
     cover_required = 1'b0;
     edges_required = COVER_EDGES_A | COVER_EDGES_B;
+    veto_required = '0;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1607,6 +1764,7 @@
       "reset_core": test_reset_core();
       "reset_bus":  test_reset_bus();
       "reset_both": test_reset_both();
+      "veto":       test_veto();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
