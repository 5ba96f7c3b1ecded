--- a/tests/four_state/slc_four_state_tb.sv
+++ b/tests/four_state/slc_four_state_tb.sv
@@ -18,6 +18,7 @@
 
   localparam logic [15:0] ID_ADDR          = 16'h0000;
   localparam logic [15:0] SECTOR_MASK_ADDR = 16'h0004;
+  localparam logic [15:0] COIN_REQ_ADDR    = 16'h0008;
   localparam logic [15:0] PT_THR1_ADDR     = 16'h0014;
   localparam logic [15:0] STATUS_ADDR      = 16'h0020;
   localparam logic [15:0] CROSSING_ADDR    = 16'h0030;
@@ -369,6 +370,7 @@
     // Access in the first cycle after the bus reset
     ahb_read_word(ID_ADDR);
     load_tables();
+    ahb_read_word(COIN_REQ_ADDR);
     ahb_read_word(table_address(1'b0, 1'b0, 1'b1, {ROI, CHARGE}, 1'b1));
     ahb_write_word(SECTOR_MASK_ADDR, 32'h0);
     ahb_read_word(STATUS_ADDR);
@@ -383,8 +385,9 @@
       end
     join
 
-    // Sector B masked while crossings run
+    // Sector B masked and the sector A quality-1 veto set while crossings run
     ahb_write_word(SECTOR_MASK_ADDR, 32'h2);
+    ahb_write_word(COIN_REQ_ADDR, 32'h7);
     send_crossings(4, 12'd200);
     core_idle(12);
     ahb_read_word(ERROR_COUNT_ADDR);
