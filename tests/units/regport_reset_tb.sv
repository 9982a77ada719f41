// -----------------------------------------------------------------------------
// regport_reset_tb.sv    Register-port resets over skewed crossing wires
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module regport_reset_tb;

  // rclk runs 100 ppm slow, so its phase to clk drifts by about 0.1 ns a trial.
  localparam real CLK_PERIOD  = 1000.0 / 105.0;
  localparam real RCLK_PERIOD = 40.004;
  localparam real LEVEL_DELAY = 1.0;
  localparam real SHORT_DELAY = 0.3;
  localparam real LONG_DELAY  = 5.0;
  localparam int  SHOWN       = 8;

  logic        clk;
  logic        rclk;
  logic        rst_n;
  logic        rrst_n;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        ack_rst_n;

  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        req_level;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] held_rdata;

  logic        req_level_in_clk;
  logic        req_we_in_clk;
  logic [9:0]  req_addr_in_clk;
  logic [31:0] req_wdata_in_clk;
  logic        ack_level_in_rclk;
  logic [31:0] held_rdata_in_rclk;

  logic        access_req;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // ---------------------------------------------------------------------------
  // Design or release 1.7
  // ---------------------------------------------------------------------------

`ifdef PROBE_R17
  top_reset_r17 u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .scan_mode  (1'b0),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n)
  );

  assign ack_rst_n = reg_rst_n;

  top_regport_rclk_r17 u_port_rclk (
    .rclk       (rclk),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ack_level  (ack_level_in_rclk),
    .held_rdata (held_rdata_in_rclk),
    .req_level  (req_level),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata)
  );

  top_regport_clk_r17 u_port_clk (
`else
  top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .scan_mode  (1'b0),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .ack_rst_n  (ack_rst_n)
  );

  top_regport_rclk u_port_rclk (
    .rclk       (rclk),
    .rst_n      (reg_rst_n),
    .ack_rst_n  (ack_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ack_level  (ack_level_in_rclk),
    .held_rdata (held_rdata_in_rclk),
    .req_level  (req_level),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata)
  );

  top_regport_clk u_port_clk (
`endif
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .req_level    (req_level_in_clk),
    .req_we       (req_we_in_clk),
    .req_addr     (req_addr_in_clk),
    .req_wdata    (req_wdata_in_clk),
    .ack_level    (ack_level),
    .held_rdata   (held_rdata),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // ---------------------------------------------------------------------------
  // Crossing wires
  // ---------------------------------------------------------------------------
  // Each bit is a transport delay of its own, set by the skew pattern. The
  // crossing is bounded only by a maximum of one clk period, with no hold
  // check, so the bits of one word can arrive several ns apart. Both edges
  // are listed instead of a level list because of a known fault of the
  // simulator (tools/README.rst, section 4).

  int  pattern;
  real we_delay;
  real addr_delay [10];
  real wdata_delay [32];

  always @(posedge req_level or negedge req_level) req_level_in_clk <= #(LEVEL_DELAY) req_level;
  always @(posedge req_we or negedge req_we) req_we_in_clk <= #(we_delay) req_we;
  always @(posedge ack_level or negedge ack_level) ack_level_in_rclk <= #(LEVEL_DELAY) ack_level;

  for (genvar i = 0; i < 10; i++) begin : g_addr
    always @(posedge req_addr[i] or negedge req_addr[i]) req_addr_in_clk[i] <= #(addr_delay[i]) req_addr[i];
  end

  for (genvar i = 0; i < 32; i++) begin : g_data
    always @(posedge req_wdata[i] or negedge req_wdata[i]) req_wdata_in_clk[i] <= #(wdata_delay[i]) req_wdata[i];
    always @(posedge held_rdata[i] or negedge held_rdata[i]) held_rdata_in_rclk[i] <= #(LONG_DELAY) held_rdata[i];
  end

  // Pattern 0 has address bit 8 fast and every other command bit slow,
  // pattern 1 the reverse.
  task automatic set_skew(input int which);
    real slow = which == 0 ? LONG_DELAY : SHORT_DELAY;
    real fast = which == 0 ? SHORT_DELAY : LONG_DELAY;
    pattern = which;
    we_delay = slow;
    foreach (addr_delay[i]) addr_delay[i] = i == 8 ? fast : slow;
    foreach (wdata_delay[i]) wdata_delay[i] = slow;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges are placed from the run's start, so no rounding adds up. clk rises
  // at (k - 0.5) periods.

  initial begin
    clk = 1'b0;
    for (int half = 1; ; half++) begin
      #(half * CLK_PERIOD / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    rclk = 1'b0;
    for (int half = 1; ; half++) begin
      #(half * RCLK_PERIOD / 2.0 - $realtime);
      rclk = ~rclk;
    end
  end

  function automatic real clk_rise_after(input real moment);
    return ($floor(moment / CLK_PERIOD + 0.5) + 0.5) * CLK_PERIOD;
  endfunction

  // ---------------------------------------------------------------------------
  // Register stub
  // ---------------------------------------------------------------------------
  // An access counts as done at the first edge that sees access_req, where
  // the register file writes, whether or not the port waits for its
  // access_done.

  logic [31:0] ctrl;
  logic [31:0] frame_cfg;
  logic [31:0] loop_gain;
  logic [15:0] tile_map [256];
  logic        live;
  int          latency;
  int          wait_cycles;

  function automatic logic [31:0] stub_read(input logic [9:0] addr);
    if (addr == 10'h000) return 32'h0DE4_0003;
    if (addr == 10'h001) return ctrl;
    if (addr == 10'h002) return frame_cfg;
    if (addr == 10'h003) return loop_gain;
    if (addr[9:8] == 2'b01) return {16'd0, tile_map[addr[7:0]]};
    return 32'd0;
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl <= '0;
      frame_cfg <= 32'h0006_0100;
      loop_gain <= '0;
      live <= 1'b0;
      wait_cycles <= 0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      if (!access_req) begin
        live <= 1'b0;
      end else if (!live) begin
        live <= 1'b1;
        wait_cycles <= latency - 1;
        access_done <= latency == 1;
        access_rdata <= stub_read(access_addr);
        log_access(access_we, access_addr, access_we ? access_wdata : stub_read(access_addr));
        if (access_we) begin
          if (access_addr == 10'h001) ctrl <= access_wdata;
          if (access_addr == 10'h002) frame_cfg <= access_wdata;
          if (access_addr == 10'h003) loop_gain <= access_wdata;
          if (access_addr[9:8] == 2'b01) tile_map[access_addr[7:0]] <= access_wdata[15:0];
        end
      end else if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
        access_done <= wait_cycles == 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access log
  // ---------------------------------------------------------------------------
  // Every access done is held against the host's latest request. An access
  // of an older request is as wrong as one that the host never asked for.

  logic        host_we;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  int          part;
  int          trial;
  real         trial_offset;
  real         core_release;
  int          done_count;
  int          done_after_reset;
  int          trial_errors;
  int          accesses [2];
  int          unexpected [2];
  int          shown [2];

  // Unexpected accesses by kind
  int          kind_trials [string];
  real         kind_first [string];
  real         kind_last [string];

  task automatic fault(input string text);
    trial_errors++;
    if (shown[part] < SHOWN) begin
      shown[part]++;
      $display("REGPORT RESET FAULT part %s trial %0d pattern %0d offset %.1f ns: %s",
               part == 0 ? "rrst_n" : "rst_n", trial, pattern, trial_offset, text);
    end
  endtask

  task automatic log_access(input logic we, input logic [9:0] addr, input logic [31:0] data);
    string kind;
    accesses[part]++;
    if (we === host_we && addr === host_addr && (!we || data === host_wdata)) begin
      done_count++;
      if ($realtime > core_release) done_after_reset++;
    end else begin
      unexpected[part]++;
      kind = $sformatf("part %s pattern %0d: %s of 0x%03h, data 0x%08h, host's %s of 0x%03h, data 0x%08h",
                       part == 0 ? "rrst_n" : "rst_n", pattern, we ? "write" : "read", addr, data,
                       host_we ? "write" : "read", host_addr, host_wdata);
      if (!kind_trials.exists(kind)) begin
        kind_trials[kind] = 0;
        kind_first[kind] = trial_offset;
      end
      kind_trials[kind]++;
      kind_last[kind] = trial_offset;
      fault($sformatf("unexpected %s of 0x%03h, data 0x%08h", we ? "write" : "read", addr, data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Acknowledge in reset
  // ---------------------------------------------------------------------------
  // The port clears reg_ack in the delta cycles after a reset pin falls, so
  // it is looked at 10 ps later.

  int acks_in_reset [2];

  task automatic ack_in_reset(input string text);
    acks_in_reset[part]++;
    fault(text);
  endtask

  always @(negedge rst_n or negedge rrst_n) begin
    #0.01;
    if (reg_ack !== 1'b0) ack_in_reset("reg_ack high 10 ps after a reset pin fell");
  end

  always @(posedge reg_ack) begin
    if (rst_n !== 1'b1 || rrst_n !== 1'b1) ack_in_reset("reg_ack rose with a reset pin low");
  end

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------
  // The host works on the falling edge of rclk. A request's command changes
  // once reg_req is low, to show that nothing follows the bus then.

  task automatic scramble;
    reg_we = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic host_raise(input logic we, input logic [9:0] addr, input logic [31:0] wdata);
    @(negedge rclk);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    done_count = 0;
    done_after_reset = 0;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  task automatic host_wait(output logic [31:0] rdata, output bit acked, output real acked_at);
    acked = 1'b0;
    rdata = 'x;
    acked_at = 0.0;
    for (int cycle = 0; cycle < 100 && !acked; cycle++) begin
      @(negedge rclk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        acked_at = $realtime;
        rdata = reg_rdata;
        reg_req = 1'b0;
        scramble();
      end
    end
    if (!acked) begin
      fault("no acknowledge in 100 rclk cycles");
      reg_req = 1'b0;
    end
    for (int cycle = 0; cycle < 100 && reg_ack !== 1'b0; cycle++) @(negedge rclk);
    if (reg_ack !== 1'b0) fault("reg_ack still high 100 rclk cycles after reg_req fell");
  endtask

  task automatic host_access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    bit  acked;
    real acked_at;
    host_raise(we, addr, wdata);
    host_wait(rdata, acked, acked_at);
    if (done_count != 1) fault($sformatf("%s of 0x%03h done %0d times", we ? "write" : "read", addr, done_count));
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------

  int trials [2];
  int failed [2];
  int repeated [2];
  int written;
  int abandoned;
  int in_flight;
  int held;
  int wrong_data;

  task automatic start_trial(input int which, input real offset);
    part = which;
    trial++;
    trials[part]++;
    trial_offset = offset;
    trial_errors = 0;
    latency = 1 + trial % 3;
    core_release = 1.0e30;
  endtask

  task automatic end_trial;
    if (trial_errors > 0) failed[part]++;
    repeat (4) @(negedge rclk);
  endtask

  // rrst_n falls offset ns from the clk edge that would copy the command,
  // while the host writes 0x40 to TILE_MAP entry 2. After the release the
  // host writes and reads back LOOP_GAIN in the next rclk cycle.
  task automatic rrst_trial(input real offset);
    real take;
    real hold;
    logic [31:0] value;
    logic [31:0] rdata;

    start_trial(0, offset);
    tile_map[2] = 16'h0000;
    host_raise(1'b1, 10'h102, 32'h0000_0040);
    take = clk_rise_after($realtime + RCLK_PERIOD / 2.0 + LEVEL_DELAY) + 2.0 * CLK_PERIOD;
    #(take + offset - $realtime);
    rrst_n = 1'b0;
    reg_req = 1'b0;

    hold = (2 + trial % 4) * RCLK_PERIOD + 0.37 * (trial % 50);
    #(hold / 2.0);
    scramble();
    #(hold / 2.0);
    rrst_n = 1'b1;

    if (done_count > 1) begin
      repeated[0]++;
      fault($sformatf("abandoned write done %0d times", done_count));
    end
    if (done_count == 0) abandoned++;
    else written++;

    value = {16'(trial), 16'hC35A};
    host_access(1'b1, 10'h003, value, rdata);
    host_access(1'b0, 10'h003, $urandom, rdata);
    if (rdata !== value) fault($sformatf("LOOP_GAIN read 0x%08h after the reset, wrote 0x%08h", rdata, value));
    end_trial();
  endtask

  // rst_n falls offset ns after the host raises a read of TILE_MAP entry 7
  // and stays low hold_cycles rclk cycles. The host holds reg_req until
  // reg_ack. A read acknowledged before the reset is fine too.
  task automatic rst_trial(input real offset, input int hold_cycles);
    logic [15:0] value;
    logic [31:0] rdata;
    bit          acked;
    real         fall;
    real         ack_time;

    start_trial(1, offset);
    value = 16'h8000 | 16'(trial);
    tile_map[7] = value;
    host_raise(1'b0, 10'h107, $urandom);
    fork
      begin
        #(offset);
        rst_n = 1'b0;
        fall = $realtime;
        if (done_count > 0 && reg_ack === 1'b0) in_flight++;
        #(hold_cycles * RCLK_PERIOD + 0.53 * (trial % 40));
        rst_n = 1'b1;
        @(posedge core_rst_n);
        core_release = $realtime;
      end
      host_wait(rdata, acked, ack_time);
    join

    if (acked && ack_time > fall && ack_time <= core_release) fault("acknowledged before the core left reset");
    if (acked && ack_time > core_release) held++;
    if (acked && ack_time > core_release && done_after_reset == 0)
      fault("acknowledged after the reset with no access after it");
    if (done_count > 2) begin
      repeated[1]++;
      fault($sformatf("read done %0d times", done_count));
    end
    if (acked && rdata !== {16'd0, value}) begin
      wrong_data++;
      fault($sformatf("read 0x%08h, TILE_MAP entry 7 holds 0x%08h", rdata, {16'd0, value}));
    end
    end_trial();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    bit pass;

    rst_n = 1'b0;
    rrst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    host_we = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    part = 0;
    trial = 0;
    trial_offset = 0.0;
    trial_errors = 0;
    latency = 1;
    core_release = 1.0e30;
    written = 0;
    abandoned = 0;
    in_flight = 0;
    held = 0;
    wrong_data = 0;
    foreach (trials[i]) begin
      trials[i] = 0;
      failed[i] = 0;
      repeated[i] = 0;
      accesses[i] = 0;
      unexpected[i] = 0;
      acks_in_reset[i] = 0;
      shown[i] = 0;
    end
    foreach (tile_map[i]) tile_map[i] = 16'(i * 16'h0101);
    set_skew(0);
    #100;
    rst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (4) @(negedge rclk);
    host_access(1'b1, 10'h003, 32'd0, rdata);
    if (trial_errors > 0) failed[0]++;

    // rrst_n from 3 clk periods before the copy to 1 after, both patterns
    for (int skew = 0; skew < 2; skew++) begin
      set_skew(skew);
      for (int step = 0; step <= 381; step++) rrst_trial(-28.6 + 0.1 * step);
    end

    // rst_n from 60 to 240 ns after reg_req rises
    set_skew(0);
    for (int step = 0; step <= 360; step++) rst_trial(60.0 + 0.5 * step, 10 + step % 11);

    foreach (kind_trials[kind])
      $display("REGPORT RESET UNEXPECTED %s in %0d trials, offsets %.1f to %.1f ns",
               kind, kind_trials[kind], kind_first[kind], kind_last[kind]);
    $display("REGPORT RESET rrst_n trials %0d accesses %0d unexpected %0d repeated %0d written %0d abandoned %0d acks_in_reset %0d failed %0d rst_n trials %0d accesses %0d unexpected %0d repeated %0d in_flight %0d held %0d acks_in_reset %0d wrong_data %0d failed %0d",
             trials[0], accesses[0], unexpected[0], repeated[0], written, abandoned, acks_in_reset[0], failed[0],
             trials[1], accesses[1], unexpected[1], repeated[1], in_flight, held, acks_in_reset[1], wrong_data, failed[1]);
    pass = failed[0] == 0 && failed[1] == 0 && written > 0 && abandoned > 0 && in_flight > 0 && held > 0;
    $display("REGPORT RESET %s", pass ? "PASS" : "FAIL");
    $finish;
  end

endmodule
