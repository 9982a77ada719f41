diff --git a/rtl/top/demod_top.sv b/rtl/top/demod_top.sv
index 651c4c3..bba492a 100644
--- a/rtl/top/demod_top.sv
+++ b/rtl/top/demod_top.sv
@@ -148,6 +148,7 @@ module demod_top (
   logic [5:0]  symbol_index;
   logic [7:0]  frame_count;
   logic [12:0] fft_cycles;
+  logic        fft_late;
   logic [3:0]  round_trip;
   logic        event_slot_dropped;
   logic        event_overrun;
@@ -207,6 +208,7 @@ module demod_top (
     .event_missing      (event_missing),
     .event_extra_strobe (event_extra_strobe),
     .event_clash        (event_clash),
+    .event_fft_late     (fft_late),
     .walk_map_req       (walk_map_req),
     .walk_map_addr      (walk_map_addr),
     .walk_map_done      (walk_map_done),
@@ -581,6 +583,7 @@ module demod_top (
     .issue_valid  (phasor_valid),
     .return_valid (gth_valid),
     .fft_cycles   (fft_cycles),
+    .fft_late     (fft_late),
     .round_trip   (round_trip)
   );
 
diff --git a/rtl/top/top_measure.sv b/rtl/top/top_measure.sv
index e3beb39..38c3eef 100644
--- a/rtl/top/top_measure.sv
+++ b/rtl/top/top_measure.sv
@@ -12,10 +12,12 @@ module top_measure (
   input  logic        issue_valid,
   input  logic [3:0]  return_valid,
   output logic [12:0] fft_cycles,
+  output logic        fft_late,
   output logic [3:0]  round_trip
 );
 
   localparam logic [12:0] COUNT_LIMIT = 13'h1fff;
+  localparam logic [12:0] FFT_BOUND   = 13'd5400;
 
   logic [15:0] full_last;
   logic [15:0] ready_last;
@@ -89,6 +91,31 @@ module top_measure (
     end
   end
 
+  // FFT_LATE set event. A transform is late once its count reaches the
+  // bound while its buffer is still full: ready then gives at least the bound
+  // plus one. The count runs on to its limit after ready, so the full flag
+  // tells a late transform from one that has ended. The count passes the
+  // bound once a transform, so the event is one cycle long. It is registered
+  // on the free clock and sets the flag in the register file one cycle later
+  // (specification, section 5.5), so that each of the two is one register stage
+  // that spare cells can build.
+  logic late_now;
+
+  always_comb begin
+    late_now = 1'b0;
+    for (int a = 0; a < 4; a++) begin
+      late_now = late_now | (count[a] == FFT_BOUND && |full_last[4 * a +: 4]);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fft_late <= 1'b0;
+    end else begin
+      fft_late <= late_now;
+    end
+  end
+
   // Largest of the four
   always_comb begin
     fft_cycles = last[0];
diff --git a/rtl/top/top_regfile.sv b/rtl/top/top_regfile.sv
index ee75eb4..dd19342 100644
--- a/rtl/top/top_regfile.sv
+++ b/rtl/top/top_regfile.sv
@@ -39,6 +39,7 @@ module top_regfile (
   input  logic        event_missing,
   input  logic        event_extra_strobe,
   input  logic        event_clash,
+  input  logic        event_fft_late,
 
   // Tile-map reads of the walker
   input  logic        walk_map_req,
@@ -79,7 +80,7 @@ module top_regfile (
   localparam logic [9:0] ADDR_STATUS    = 10'h004;
   localparam logic [9:0] ADDR_ERRORS    = 10'h005;
   localparam logic [9:0] ADDR_MEASURE   = 10'h006;
-  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0001;
+  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0002;
 
   typedef enum logic [2:0] {
     ACCESS_IDLE,
@@ -172,6 +173,20 @@ module top_regfile (
     assign revision[bit_index] = ID_VALUE[bit_index] ? high : low;
   end
 
+  // FFT_LATE (ERRORS bit 7), set by the measurement unit's registered event
+  // and cleared by writing 1, the set winning. It is kept on the free clock,
+  // so that the file's clock gate needs no new term for it.
+  logic fft_late_flag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fft_late_flag <= 1'b0;
+    end else begin
+      fft_late_flag <= (fft_late_flag & ~(register_write && access_addr == ADDR_ERRORS && access_wdata[7]))
+                       | event_fft_late;
+    end
+  end
+
   // Register read
   always_comb begin
     case (access_addr)
@@ -181,7 +196,7 @@ module top_regfile (
       ADDR_LOOP_GAIN: register_rdata = {16'd0, loop_gain};
       ADDR_STATUS:    register_rdata = {frame_count, 2'd0, symbol_index, slots_gathered,
                                         ant_idle, 2'd0, gather_busy, zone_active};
-      ADDR_ERRORS:    register_rdata = {25'd0, errors};
+      ADDR_ERRORS:    register_rdata = {24'd0, fft_late_flag, errors};
       ADDR_MEASURE:   register_rdata = {12'd0, round_trip, 3'd0, fft_cycles};
       default:        register_rdata = '0;
     endcase
