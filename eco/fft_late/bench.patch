--- a/tb/demod_top_tb.sv
+++ b/tb/demod_top_tb.sv
@@ -40,14 +40,15 @@
   localparam logic [9:0] ADDR_MEASURE   = 10'h006;
   localparam logic [9:0] ADDR_TILE_MAP  = 10'h100;
   localparam logic [9:0] ADDR_USER      = 10'h200;
-  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0001;
+  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0002;
 
   // Sticky error bits
-  localparam logic [6:0] SLOT_DROPPED   = 7'h01;
-  localparam logic [6:0] OVERRUN        = 7'h02;
-  localparam logic [6:0] SHORT_CAPTURE  = 7'h04;
-  localparam logic [6:0] EXTRA_SAMPLE   = 7'h08;
-  localparam logic [6:0] MISSING_STROBE = 7'h10;
+  localparam logic [7:0] SLOT_DROPPED   = 8'h01;
+  localparam logic [7:0] OVERRUN        = 8'h02;
+  localparam logic [7:0] SHORT_CAPTURE  = 8'h04;
+  localparam logic [7:0] EXTRA_SAMPLE   = 8'h08;
+  localparam logic [7:0] MISSING_STROBE = 8'h10;
+  localparam logic [7:0] FFT_LATE       = 8'h80;
 
   // Event kinds of the case files
   localparam int EVENT_NONE         = 0;
@@ -365,15 +366,15 @@
       fail($sformatf("%s: %0d user entries differ", where, wrong));
   endtask
 
-  task automatic check_errors(input logic [6:0] expected);
+  task automatic check_errors(input logic [7:0] expected);
     logic [31:0] value;
 
     reg_read(ADDR_ERRORS, value);
     $display("ERRORS %h", value);
-    if (value[6:0] !== expected)
-      fail($sformatf("ERRORS %h, expected %h", value[6:0], expected));
-    reg_write(ADDR_ERRORS, 32'h7F);
-    reg_check(ADDR_ERRORS, 32'h0, 32'h7F);
+    if (value[7:0] !== expected)
+      fail($sformatf("ERRORS %h, expected %h", value[7:0], expected));
+    reg_write(ADDR_ERRORS, 32'hFF);
+    reg_check(ADDR_ERRORS, 32'h0, 32'hFF);
   endtask
 
   task automatic wait_zone_closed(input int limit_cycles);
@@ -396,6 +397,15 @@
   bit  abort_zone     = 1'b0;
   int  first_strobe   = -1;
   real first_strobe_ns = 0.0;
+  int  dense_last [MAX_SYMBOLS] = '{default: -1};
+
+  // A dense symbol sends sample n at offset n and its last sample at
+  // dense_last, so that its capture closes early in the period.
+  function automatic int sample_offset(input int symbol, input int n);
+    if (symbol >= MAX_SYMBOLS || dense_last[symbol] < 0)
+      return n * 75 / 8;
+    return n == SAMPLES - 1 ? dense_last[symbol] : n;
+  endfunction
 
   // Symbols first_symbol.. of the case, 10,800 cycles apart, with the case's
   // event applied to symbol event_symbol of this zone.
@@ -424,7 +434,7 @@
         end
 
         smp_valid = '0;
-        if (n < SAMPLES && offset == n * 75 / 8) begin
+        if (n < SAMPLES && offset == sample_offset(k, n)) begin
           for (int a = 0; a < ANTENNAS; a++)
             smp_data[a] = sample_mem[base + a * SAMPLES + n][31:0];
           smp_valid = '1;
@@ -578,7 +588,7 @@
     wait_zone_closed(SYMBOL_CYCLES);
   endtask
 
-  function automatic logic [6:0] event_errors();
+  function automatic logic [7:0] event_errors();
     case (event_kind)
       EVENT_LOST_SAMPLE:  return SLOT_DROPPED | SHORT_CAPTURE;
       EVENT_EXTRA_SAMPLE: return SLOT_DROPPED | EXTRA_SAMPLE;
@@ -586,8 +596,8 @@
       EVENT_EARLY:        return SLOT_DROPPED | SHORT_CAPTURE;
       EVENT_LATE:         return SLOT_DROPPED | SHORT_CAPTURE;
       EVENT_BACKPRESSURE: return OVERRUN;
-      EVENT_NONE:         return 7'h00;
-      default:            return 7'h7F;
+      EVENT_NONE:         return 8'h00;
+      default:            return 8'hFF;
     endcase
   endfunction
 
@@ -616,7 +626,7 @@
     $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
     $display("FIGURE idle_end_ns %0d", longint'($realtime));
 
-    check_errors(7'h00);
+    check_errors(8'h00);
     reg_read(ADDR_STATUS, status);
     if (status[31:24] !== 8'd1 || status[1:0] !== 2'b00)
       fail($sformatf("STATUS %h after one zone", status));
@@ -692,7 +702,7 @@
             fail($sformatf("STATUS %h after symbol %0d", value, event_symbol));
           reg_check(ADDR_CTRL, {27'h0, bank, 4'h3}, 32'h13);
           if (event_kind == EVENT_MISSING)
-            reg_check(ADDR_ERRORS, 32'(MISSING_STROBE), 32'(MISSING_STROBE));
+            reg_check(ADDR_ERRORS, 32'(MISSING_STROBE), 32'(MISSING_STROBE | FFT_LATE));
         end
       join
       wait_words(expected_words, 4 * SYMBOL_CYCLES);
@@ -767,7 +777,7 @@
     wait_zone_closed(SYMBOL_CYCLES);
 
     $display("longest register wait %0d rclk cycles", reg_wait_max);
-    check_errors(7'h00);
+    check_errors(8'h00);
     check_users("reg_traffic");
   endtask
 
@@ -828,7 +838,7 @@
     reg_read(ADDR_STATUS, status);
     if (status[31:24] !== 8'd2)
       fail($sformatf("STATUS %h after two zones", status));
-    check_errors(7'h00);
+    check_errors(8'h00);
     check_users("bank_swap");
   endtask
 
@@ -890,7 +900,7 @@
     reg_read(ADDR_STATUS, value);
     if (value[1:0] !== 2'b00 || value[7:4] !== 4'hF || value[31:16] !== 16'h0)
       fail($sformatf("STATUS %h after a core reset", value));
-    reg_check(ADDR_ERRORS, 32'h0, 32'h7F);
+    reg_check(ADDR_ERRORS, 32'h0, 32'hFF);
 
     // Short reset while idle, then an access and a strobe at once
     @(negedge clk);
@@ -940,7 +950,7 @@
     reset_monitor();
     init_device();
     run_zone(0, 1'b0);
-    check_errors(7'h00);
+    check_errors(8'h00);
     check_users("reset_clk");
   endtask
 
@@ -1020,7 +1030,7 @@
     join
     wait_words(expected_words, 4 * SYMBOL_CYCLES);
     wait_zone_closed(SYMBOL_CYCLES);
-    check_errors(7'h00);
+    check_errors(8'h00);
     check_users("reset_rclk");
   endtask
 
@@ -1123,26 +1133,204 @@
   endtask
 
   // ==========================================================================
+  // Run fft_late: transforms held past the bound by dense symbols
+  // ==========================================================================
+
+  // A dense symbol's buffer fills about 1,160 cycles after its strobe, while
+  // the previous symbol's transform still holds the engine, so its own
+  // transform ends about 9,300 cycles after the buffer filled.
+  //
+  // The W1C write is aligned with the set from the ports alone. FFT_LATE is
+  // set LATE_SET_CYCLES after the negedge that drives the last sample (the
+  // bound plus the path from the sample port to the transform counter), and a
+  // write is done on the fourth clk edge after the rclk edge that registers
+  // its request. Both counts follow the RTL's pipelines, so each alignment is
+  // paired with one a cycle later, which must read the other way.
+  localparam int LATE_SET_CYCLES = 5400 + 10;
+  localparam int WRITE_EDGES     = 4;
+  localparam int DENSE_DELAYS    = 9;
+  localparam int EDGE_MARGIN_PS  = 1000;
+
+  longint clk_edge_ps    = 0;
+  int     clk_edge_cycle = 0;
+  longint clk_period_ps  = 0;
+  longint rclk_edge_ps   = 0;
+
+  // The time is copied into a real before it is scaled, because Verilator
+  // reads $realtime inside an expression as whole nanoseconds.
+  function automatic longint now_ps();
+    real now_ns = $realtime;
+
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  function automatic longint clk_edge_time(input longint index);
+    return clk_edge_ps + (index - clk_edge_cycle) * clk_period_ps;
+  endfunction
+
+  task automatic measure_clocks();
+    longint first_ps;
+
+    @(negedge clk);
+    first_ps       = now_ps();
+    clk_edge_cycle = cycle;
+    @(negedge clk);
+    clk_period_ps  = now_ps() - first_ps;
+    clk_edge_ps    = first_ps - clk_period_ps / 2;
+    @(posedge rclk);
+    rclk_edge_ps   = now_ps();
+  endtask
+
+  // Late transform of one dense symbol, with a W1C write of FFT_LATE done
+  // late_by cycles after the set
+  task automatic late_clear(input int symbol, input int late_by);
+    longint rclk_ps = longint'(RCLK_PERIOD_NS * 1000.0);
+    longint landing = 0;
+    longint launch  = -1;
+    logic [31:0] value;
+
+    if (cycle >= first_strobe + symbol * SYMBOL_CYCLES)
+      fail($sformatf("symbol %0d started before its clear was planned", symbol));
+
+    // Last-sample offset that puts the set on an edge a write can land on
+    for (int delay = 0; delay < DENSE_DELAYS && launch < 0; delay++) begin
+      longint opens;
+      longint closes;
+      longint request;
+
+      landing = first_strobe + symbol * SYMBOL_CYCLES + SAMPLES - 1 + delay
+                + LATE_SET_CYCLES + late_by;
+      opens   = clk_edge_time(landing - WRITE_EDGES) + EDGE_MARGIN_PS;
+      closes  = clk_edge_time(landing - WRITE_EDGES + 1) - EDGE_MARGIN_PS;
+      request = rclk_edge_ps + (opens - rclk_edge_ps + rclk_ps - 1) / rclk_ps * rclk_ps;
+      if (request <= closes) begin
+        dense_last[symbol] = SAMPLES - 1 + delay;
+        launch             = request - rclk_ps / 2;
+      end
+    end
+    if (launch < 0) begin
+      fail($sformatf("no rclk edge lands a write on the set of symbol %0d", symbol));
+      return;
+    end
+
+    // Clear before the set
+    while (cycle < landing - late_by - 300)
+      @(negedge clk);
+    reg_check(ADDR_ERRORS, 32'h0, 32'(FFT_LATE));
+
+    // Write at the planned rclk edge
+    while (now_ps() < launch - EDGE_MARGIN_PS)
+      @(negedge rclk);
+    if (now_ps() != launch || clk_edge_time(cycle) > now_ps() || clk_edge_time(cycle + 1) <= now_ps())
+      fail($sformatf("symbol %0d: clear launched at %0d ps, planned for %0d ps", symbol, now_ps(), launch));
+    reg_access(1'b1, ADDR_ERRORS, 32'(FFT_LATE), value, REG_WAIT_LIMIT, 1'b1);
+
+    // The set wins over a clear in its own cycle only
+    reg_read(ADDR_ERRORS, value);
+    $display("symbol %0d: set at cycle %0d, clear %0d cycles later, ERRORS %h", symbol,
+             landing - late_by, late_by, value);
+    if (value[7:0] !== (late_by == 0 ? FFT_LATE : 8'h00))
+      fail($sformatf("ERRORS %h after a clear %0d cycles after the set of FFT_LATE", value, late_by));
+    if (value[7] === 1'b1) begin
+      reg_write(ADDR_ERRORS, 32'(FFT_LATE));
+      reg_check(ADDR_ERRORS, 32'h0, 32'(FFT_LATE));
+    end
+
+    // Measured past the bound
+    while (cycle < first_strobe + (symbol + 1) * SYMBOL_CYCLES + 100)
+      @(negedge clk);
+    reg_read(ADDR_MEASURE, value);
+    if (value[12:0] <= FFT_LIMIT)
+      fail($sformatf("MEASURE fft cycles %0d after the late transform of symbol %0d", value[12:0],
+                     symbol));
+  endtask
+
+  task automatic run_fft_late();
+    load_case("workload");
+    start_device();
+    init_device();
+    reset_monitor();
+    measure_clocks();
+
+    monitor_on = 1'b1;
+    fork
+      send_zone(0, zone_symbols, 1'b0);
+      begin
+        while (first_strobe < 0)
+          @(negedge clk);
+        late_clear(1, 0);
+
+        // Symbol 2's count passes the bound after its transform
+        while (cycle < first_strobe + 4 * SYMBOL_CYCLES - 300)
+          @(negedge clk);
+        reg_check(ADDR_ERRORS, 32'h0, 32'(FFT_LATE));
+
+        late_clear(4, 1);
+      end
+    join
+    wait_words(expected_words, 4 * SYMBOL_CYCLES);
+    wait_zone_closed(SYMBOL_CYCLES);
+    check_errors(8'h00);
+    check_users("fft_late");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    case (test_name)
+  task automatic run_named(input string name);
+    case (name)
       "workload":       run_workload();
       "backpressure",
       "strobe_missing",
       "strobe_early",
       "strobe_late",
       "lost_sample",
-      "extra_sample":   run_event(test_name);
+      "extra_sample":   run_event(name);
       "reg_traffic":    run_reg_traffic();
       "bank_swap":      run_bank_swap();
       "reset_clk":      run_reset_clk();
       "reset_rclk":     run_reset_rclk();
       "stall":          run_stall();
-      default:          fail($sformatf("unknown test %s", test_name));
+      "fft_late":       run_fft_late();
+      default:          fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Bench state left by a run
+  task automatic clear_bench();
+    monitor_on        = 1'b0;
+    tiles_forbidden   = 1'b0;
+    skip_allowed      = 1'b0;
+    abort_zone        = 1'b0;
+    first_strobe      = -1;
+    backpressure_slot = -1;
+    ready_low_from    = 0;
+    ready_low_until   = 0;
+    ready_hold        = 1'b0;
+    stalled           = 1'b0;
+    reg_wait_max      = 0;
+    foreach (dense_last[k])
+      dense_last[k] = -1;
+  endtask
+
+  // With +then=NAME a second test follows the first one's checks, from a fresh
+  // reset of both ports. The watchdog still counts from time zero, so it
+  // bounds the two tests together.
+  initial begin
+    string then_name;
+
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
+    run_named(test_name);
+
+    if (then_name != "") begin
+      $display("test %s ends at cycle %0d with %0d errors", test_name, cycle, errors);
+      test_name = then_name;
+      clear_bench();
+      run_named(test_name);
+      $display("test %s ends at cycle %0d", test_name, cycle);
+    end
     finish_test();
   end
 
