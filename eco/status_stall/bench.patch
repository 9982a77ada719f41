diff --git a/tb/demod_top_tb.sv b/tb/demod_top_tb.sv
index 7bf5134..78edb0f 100644
--- a/tb/demod_top_tb.sv
+++ b/tb/demod_top_tb.sv
@@ -40,7 +40,7 @@ module demod_top_tb;
   localparam logic [9:0] ADDR_MEASURE   = 10'h006;
   localparam logic [9:0] ADDR_TILE_MAP  = 10'h100;
   localparam logic [9:0] ADDR_USER      = 10'h200;
-  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0002;
+  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0003;
 
   // Sticky error bits
   localparam logic [7:0] SLOT_DROPPED   = 8'h01;
@@ -50,6 +50,9 @@ module demod_top_tb;
   localparam logic [7:0] MISSING_STROBE = 8'h10;
   localparam logic [7:0] FFT_LATE       = 8'h80;
 
+  // Status bits
+  localparam logic [31:0] TILE_STALL    = 32'h0000_0004;
+
   // Event kinds of the case files
   localparam int EVENT_NONE         = 0;
   localparam int EVENT_LOST_SAMPLE  = 1;
@@ -326,6 +329,7 @@ module demod_top_tb;
     logic [31:0] ctrl_after;
 
     reg_check(ADDR_ID, ID_VALUE);
+    reg_check(ADDR_STATUS, 32'h0, TILE_STALL);
     reg_write(ADDR_FRAME_CFG, 32'(tiles_per_slot) | 32'(zone_symbols) << 16);
     reg_check(ADDR_FRAME_CFG, 32'(tiles_per_slot) | 32'(zone_symbols) << 16,
               32'h003F_01FF);
@@ -534,6 +538,29 @@ module demod_top_tb;
     end
   end
 
+  // TILE_STALL model: a tile held against a low tile_ready at a rising edge
+  // of clk sets it, and a core reset clears it. The values before the edge
+  // are the ones that the device samples.
+  logic stall_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1)
+      stall_seen <= 1'b0;
+    else if (tile_valid === 1'b1 && tile_ready === 1'b0)
+      stall_seen <= 1'b1;
+  end
+
+  task automatic check_tile_stall();
+    logic [31:0] status;
+
+    reg_read(ADDR_STATUS, status);
+    $display("TILE_STALL %b after %s, tile held against tile_ready %b", status[2], test_name, stall_seen);
+    if (test_name == "backpressure" && stall_seen !== 1'b1)
+      fail("backpressure held no tile against tile_ready");
+    if (status[2] !== stall_seen)
+      fail($sformatf("STATUS %h after %s, expected TILE_STALL %b", status, test_name, stall_seen));
+  endtask
+
   task automatic wait_words(input int count, input int limit_cycles);
     int start = cycle;
 
@@ -1482,6 +1509,7 @@ module demod_top_tb;
       "deadline_early": run_added(test_name);
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
+    check_tile_stall();
 
     // With +then=NAME an added run follows from a fresh reset of both ports,
     // which keeps the bench within twelve runs. The watchdog counts from time
@@ -1491,6 +1519,7 @@ module demod_top_tb;
       test_name = then_name;
       clear_bench();
       run_added(test_name);
+      check_tile_stall();
     end
     finish_test();
   end
