diff --git a/rtl/top/demod_top.sv b/rtl/top/demod_top.sv
index bba492a..46b4527 100644
--- a/rtl/top/demod_top.sv
+++ b/rtl/top/demod_top.sv
@@ -149,6 +149,7 @@ module demod_top (
   logic [7:0]  frame_count;
   logic [12:0] fft_cycles;
   logic        fft_late;
+  logic        tile_stall;
   logic [3:0]  round_trip;
   logic        event_slot_dropped;
   logic        event_overrun;
@@ -209,6 +210,7 @@ module demod_top (
     .event_extra_strobe (event_extra_strobe),
     .event_clash        (event_clash),
     .event_fft_late     (fft_late),
+    .event_tile_stall   (tile_stall),
     .walk_map_req       (walk_map_req),
     .walk_map_addr      (walk_map_addr),
     .walk_map_done      (walk_map_done),
@@ -570,7 +572,8 @@ module demod_top (
     .tile_valid   (tile_valid),
     .tile_data    (tile_data),
     .tile_tag     (tile_tag),
-    .tile_ready   (tile_ready)
+    .tile_ready   (tile_ready),
+    .tile_stall   (tile_stall)
   );
 
   top_measure u_measure (
diff --git a/rtl/top/top_out_queue.sv b/rtl/top/top_out_queue.sv
index 0219f6d..0ccdd49 100644
--- a/rtl/top/top_out_queue.sv
+++ b/rtl/top/top_out_queue.sv
@@ -21,7 +21,10 @@ module top_out_queue #(
   output logic         tile_valid,
   output logic [127:0] tile_data,
   output logic [15:0]  tile_tag,
-  input  logic         tile_ready
+  input  logic         tile_ready,
+
+  // Tile held against a low tile_ready
+  output logic         tile_stall
 );
 
   localparam int POINTER_BITS = $clog2(ENTRIES);
@@ -121,4 +124,18 @@ module top_out_queue #(
   assign credit_ok = (credits >= COUNT_BITS'(TILE_WORDS));
   assign busy = tile_valid || (stored != '0);
 
+  // ---------------------------------------------------------------------------
+  // Stall event
+  // ---------------------------------------------------------------------------
+  // Registered on the free clock by the tile port, so that a tile held while
+  // the datapath clock is gated off is still seen, and so that one spare
+  // flip-flop at the east end can build it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tile_stall <= 1'b0;
+    end else begin
+      tile_stall <= tile_valid && !tile_ready;
+    end
+  end
+
 endmodule
diff --git a/rtl/top/top_regfile.sv b/rtl/top/top_regfile.sv
index db93068..3d6ccf5 100644
--- a/rtl/top/top_regfile.sv
+++ b/rtl/top/top_regfile.sv
@@ -40,6 +40,7 @@ module top_regfile (
   input  logic        event_extra_strobe,
   input  logic        event_clash,
   input  logic        event_fft_late,
+  input  logic        event_tile_stall,
 
   // Tile-map reads of the walker
   input  logic        walk_map_req,
@@ -80,7 +81,7 @@ module top_regfile (
   localparam logic [9:0] ADDR_STATUS    = 10'h004;
   localparam logic [9:0] ADDR_ERRORS    = 10'h005;
   localparam logic [9:0] ADDR_MEASURE   = 10'h006;
-  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0002;
+  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0003;
 
   typedef enum logic [2:0] {
     ACCESS_IDLE,
@@ -173,14 +174,14 @@ module top_regfile (
     assign revision[bit_index] = ID_VALUE[bit_index] ? high : low;
   end
 
-  // Reserved bits of STATUS (3:2) and ERRORS (31:8). Each reads the output
+  // Reserved bits of STATUS (bit 3) and ERRORS (31:8). Each reads the output
   // of a tie-low cell of its own, which synthesis can't see through, so that
   // the read decode keeps an input for the bit and a metal change can connect
   // a new flag there in place of the tie (specification, section 3.10).
-  logic [1:0]  status_reserved;
+  logic [1:1]  status_reserved;
   logic [23:0] errors_reserved;
 
-  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_status_reserved
+  for (genvar bit_index = 1; bit_index < 2; bit_index++) begin : g_status_reserved
     sg13g2_tielo u_tie (.L_LO(status_reserved[bit_index]));
   end
 
@@ -202,6 +203,21 @@ module top_regfile (
     end
   end
 
+  // TILE_STALL (STATUS bit 2), set by the output queue's registered stall
+  // event and cleared by writing 1 to bit 2 of STATUS, the set winning
+  // (specification, section 5.6). It is kept on the free clock, so that the
+  // file's clock gate needs no new term for it.
+  logic tile_stall_flag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tile_stall_flag <= 1'b0;
+    end else begin
+      tile_stall_flag <= (tile_stall_flag & ~(register_write && access_addr == ADDR_STATUS && access_wdata[2]))
+                         | event_tile_stall;
+    end
+  end
+
   // Register read
   always_comb begin
     case (access_addr)
@@ -210,7 +226,7 @@ module top_regfile (
       ADDR_FRAME_CFG: register_rdata = {10'd0, frame_nz, 7'd0, frame_nt};
       ADDR_LOOP_GAIN: register_rdata = {16'd0, loop_gain};
       ADDR_STATUS:    register_rdata = {frame_count, 2'd0, symbol_index, slots_gathered,
-                                        ant_idle, status_reserved, gather_busy, zone_active};
+                                        ant_idle, status_reserved, tile_stall_flag, gather_busy, zone_active};
       ADDR_ERRORS:    register_rdata = {errors_reserved, fft_late_flag, errors};
       ADDR_MEASURE:   register_rdata = {12'd0, round_trip, 3'd0, fft_cycles};
       default:        register_rdata = '0;
