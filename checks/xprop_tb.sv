// ============================================================================
// xprop_tb.sv : control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD_NS  = 9.523;
  localparam real RCLK_PERIOD_NS = 40.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  WATCH_CYCLES   = 400;
  localparam int  ACK_LIMIT      = 64;

  logic clk   = 1'b0;
  logic rclk  = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic tile_valid;
  int   faults = 0;
  int   unknown [string];
  bit   watching = 1'b0;

  demod_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp0_data  ('0),
    .smp1_data  ('0),
    .smp2_data  ('0),
    .smp3_data  ('0),
    .smp0_valid (1'b0),
    .smp1_valid (1'b0),
    .smp2_valid (1'b0),
    .smp3_valid (1'b0),
    .smp_sym    (1'b0),
    .tile_data  (),
    .tile_tag   (),
    .tile_valid (tile_valid),
    .tile_ready (1'b1),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .reg_req    (reg_req),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (reg_ack),
    .reg_rdata  (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  always #(CLK_PERIOD_NS / 2.0)  clk  = ~clk;
  always #(RCLK_PERIOD_NS / 2.0) rclk = ~rclk;

  // --------------------------------------------------------------------------
  // Control levels, top outputs and those between the levels
  // --------------------------------------------------------------------------
  // The levels between top and partitions are read at the partitions' ports,
  // which the RTL and the netlists both keep.
  task automatic judge(string name, int partition, logic [15:0] value, int width);
    string where;
    where = partition < 0 ? "" : $sformatf("u_ant%0d.", partition);
    if (!unknown.exists(name))
      unknown[name] = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) begin
        if (unknown[name] == 0)
          $display("XPROP first unknown %s%s[%0d] at %0.3f ns", where, name, i, $realtime);
        unknown[name]++;
      end
  endtask

`define JUDGE_PARTITION(index) \
    judge("gth_req",       index, dut.u_ant``index.gth_req,        1); \
    judge("gth_valid",     index, dut.u_ant``index.gth_valid,      1); \
    judge("ctl_full",      index, dut.u_ant``index.ctl_full,       4); \
    judge("ctl_ready",     index, dut.u_ant``index.ctl_ready,      4); \
    judge("ctl_bad",       index, dut.u_ant``index.ctl_bad,        4); \
    judge("ctl_exp",       index, dut.u_ant``index.ctl_exp,       16); \
    judge("ctl_idle",      index, dut.u_ant``index.ctl_idle,       1); \
    judge("ctl_err_short", index, dut.u_ant``index.ctl_err_short,  1); \
    judge("ctl_err_extra", index, dut.u_ant``index.ctl_err_extra,  1); \
    judge("ctl_err_clash", index, dut.u_ant``index.ctl_err_clash,  1); \
    judge("ctl_buf",       index, dut.u_ant``index.ctl_buf,        2); \
    judge("ctl_release",   index, dut.u_ant``index.ctl_release,    4)

  always @(negedge clk) begin
    if (watching) begin
      judge("tile_valid", -1, tile_valid, 1);
      judge("reg_ack",    -1, reg_ack,    1);
      `JUDGE_PARTITION(0);
      `JUDGE_PARTITION(1);
      `JUDGE_PARTITION(2);
      `JUDGE_PARTITION(3);
    end
  end

  // --------------------------------------------------------------------------
  // Reset, idle and one register read
  // --------------------------------------------------------------------------
  initial begin
    int waited;
    waited = 0;
    repeat (RESET_CYCLES) @(posedge rclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge rclk);
    rrst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge rclk);
    watching = 1'b1;
    repeat (WATCH_CYCLES / 2) @(negedge clk);

    @(negedge rclk);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge rclk);
      waited++;
    end
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      faults++;
      $display("XPROP no acknowledge within %0d rclk cycles", ACK_LIMIT);
    end
    repeat (WATCH_CYCLES / 2) @(negedge clk);

    foreach (unknown[name])
      $display("XPROP signal %s unknown %0d", name, unknown[name]);
    $display("XPROP checked %0d clk cycles after reset, %0d other faults", WATCH_CYCLES, faults);
    $finish;
  end

endmodule
