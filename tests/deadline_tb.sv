// ============================================================================
// deadline_tb.sv : slot deadline with the next slot's strobe off the grid
// ============================================================================

`timescale 1ns/1ps

module deadline_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SYMBOL_CYCLES   = 10800;
  localparam int SAMPLES         = 1152;
  localparam int ANTENNAS        = 4;
  localparam int POSITIONS       = 12;
  localparam int USERS           = 64;
  localparam int MAP_ENTRIES     = 256;
  localparam int SYMBOLS         = 6;
  localparam int MAX_WORDS       = 8192;
  localparam int WATCHDOG        = 150000;
  localparam int MAX_REPORTS     = 20;
  localparam real RCLK_PERIOD_NS = 40.0;
  localparam int REG_WAIT_LIMIT  = 16;

  // Slot deadline, counted from the strobe of symbol 3j + 3
  localparam int SLOT_DEADLINE   = 10600;

  // Symbol 3 sent whole 3,000 cycles late (late run). Symbol 2 sent with a
  // sample every 9 cycles, so symbol 3 can come 420 cycles early (early run).
  localparam int LATE_CYCLES     = 3000;
  localparam int FAST_SPACING    = 9;
  localparam int EARLY_PERIOD    = 10380;

  // tile_ready is low from slot 0's first word until this many cycles before
  // the deadline, so that about 100 tiles stream into the deadline.
  localparam int RELEASE_LEAD    = 1200;

  // Window for slot 0's last word around the deadline: the last tile must
  // have returned by the deadline (plus the sequencer's input register, the
  // assembler and the output register), and the next one, 12 cycles later,
  // must not have been able to issue and return in time.
  localparam int LAST_WORD_EARLY = 48;
  localparam int LAST_WORD_LATE  = 8;

  // OVERRUN reads, relative to the deadline
  localparam int FLAG_CLEAR_AT   = -400;
  localparam int FLAG_SET_AT     = 100;

  // Register map
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_FRAME_CFG = 10'h002;
  localparam logic [9:0] ADDR_LOOP_GAIN = 10'h003;
  localparam logic [9:0] ADDR_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_ERRORS    = 10'h005;
  localparam logic [9:0] ADDR_TILE_MAP  = 10'h100;
  localparam logic [9:0] ADDR_USER      = 10'h200;
  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0001;
  localparam logic [6:0] OVERRUN        = 7'h02;

  // ==========================================================================
  // Clocks, resets and cycle count
  // ==========================================================================

  real  period_ns = 9.523;
  logic clk       = 1'b0;
  logic rclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic rrst_n    = 1'b0;
  int   cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #13.7;
    forever #(RCLK_PERIOD_NS / 2.0) rclk = ~rclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [31:0]  smp_data [ANTENNAS] = '{default: '0};
  logic [3:0]   smp_valid  = '0;
  logic         smp_sym    = 1'b0;
  logic [127:0] tile_data;
  logic [15:0]  tile_tag;
  logic         tile_valid;
  logic         tile_ready = 1'b1;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [9:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [20:0]  scan_in    = '0;
  logic [20:0]  scan_out;

  demod_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp0_data  (smp_data[0]),
    .smp1_data  (smp_data[1]),
    .smp2_data  (smp_data[2]),
    .smp3_data  (smp_data[3]),
    .smp0_valid (smp_valid[0]),
    .smp1_valid (smp_valid[1]),
    .smp2_valid (smp_valid[2]),
    .smp3_valid (smp_valid[3]),
    .smp_sym    (smp_sym),
    .tile_data  (tile_data),
    .tile_tag   (tile_tag),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Reporting and watchdog
  // ==========================================================================

  string test_name = "late";
  int    errors    = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(negedge clk)
    if (cycle > WATCHDOG) begin
      $display("watchdog: %0s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // ==========================================================================
  // Case files (the backpressure case: 256 tiles a slot, 6 symbols, gain 0)
  // ==========================================================================

  logic [32:0]  params_mem   [16];
  logic [32:0]  sample_mem   [SYMBOLS * ANTENNAS * SAMPLES];
  logic [16:0]  map_mem      [MAP_ENTRIES];
  logic [64:0]  users_in_mem [USERS];
  logic [64:0]  users_mem    [USERS];
  logic [144:0] expect_mem   [MAX_WORDS];

  int tiles_per_slot;
  int zone_symbols;
  int loop_gain;
  int expected_words;
  int slot_words;

  task automatic load_case(input string name);
    string path = {"tests/cases/", name, "/"};

    foreach (params_mem[i])   params_mem[i]   = {1'b1, 32'h0};
    foreach (sample_mem[i])   sample_mem[i]   = {1'b1, 32'h0};
    foreach (map_mem[i])      map_mem[i]      = {1'b1, 16'h0};
    foreach (users_in_mem[i]) users_in_mem[i] = {1'b1, 64'h0};
    foreach (users_mem[i])    users_mem[i]    = {1'b1, 64'h0};
    foreach (expect_mem[i])   expect_mem[i]   = {1'b1, 144'h0};
    $readmemh({path, "params.hex"}, params_mem);
    $readmemh({path, "samples.hex"}, sample_mem);
    $readmemh({path, "tilemap.hex"}, map_mem);
    $readmemh({path, "users_in.hex"}, users_in_mem);
    $readmemh({path, "expect_tiles.hex"}, expect_mem);
    $readmemh({path, "expect_users.hex"}, users_mem);

    tiles_per_slot = params_mem[0][31:0];
    zone_symbols   = params_mem[1][31:0];
    loop_gain      = params_mem[2][31:0];
    expected_words = params_mem[3][31:0];
    slot_words     = tiles_per_slot * POSITIONS;

    if (tiles_per_slot != MAP_ENTRIES || zone_symbols != SYMBOLS || loop_gain != 0
        || expected_words != 2 * slot_words)
      fail($sformatf("case %s: 256 tiles, 6 symbols, gain 0 and two slots expected", name));
    else if (sample_mem[SYMBOLS * ANTENNAS * SAMPLES - 1][32] || map_mem[MAP_ENTRIES - 1][16]
             || users_in_mem[USERS - 1][64] || users_mem[USERS - 1][64]
             || expect_mem[expected_words - 1][144])
      fail($sformatf("case %s: a file is short", name));
  endtask

  // ==========================================================================
  // Register port host (rclk)
  // ==========================================================================

  task automatic reg_access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles = 0;

    @(negedge rclk);
    reg_addr  = addr;
    reg_we    = write;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles <= REG_WAIT_LIMIT) begin
      @(negedge rclk);
      wait_cycles++;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d rclk cycles, address %h", REG_WAIT_LIMIT, addr));
    reg_req = 1'b0;
    for (int i = 0; i <= REG_WAIT_LIMIT && reg_ack === 1'b1; i++)
      @(negedge rclk);
    if (reg_ack === 1'b1)
      fail($sformatf("reg_ack stuck high, address %h", addr));
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;

    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_check(input logic [9:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;

    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  // ==========================================================================
  // Device set-up
  // ==========================================================================

  task automatic start_device();
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    repeat (3) @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Tile map into the next bank, swap at once, user table, then enable
  task automatic init_device();
    reg_check(ADDR_ID, ID_VALUE);
    reg_write(ADDR_FRAME_CFG, 32'(tiles_per_slot) | 32'(zone_symbols) << 16);
    reg_write(ADDR_LOOP_GAIN, 32'(loop_gain));
    for (int i = 0; i < tiles_per_slot; i++)
      reg_write(ADDR_TILE_MAP + 10'(i), 32'(map_mem[i][15:0]));
    reg_write(ADDR_CTRL, 32'h2);
    reg_check(ADDR_CTRL, 32'h0, 32'h2);
    for (int u = 0; u < USERS; u++) begin
      reg_write(ADDR_USER + 10'(2 * u), users_in_mem[u][31:0]);
      reg_write(ADDR_USER + 10'(2 * u + 1), users_in_mem[u][63:32]);
    end
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Sample driver (clk)
  // ==========================================================================

  int strobe_cycle [SYMBOLS];
  int deadline     = 0;

  // One symbol: strobe with sample 0, sample n at floor(75 n / 8) cycles, or
  // at n x spacing when spacing is given, for period cycles in all.
  task automatic send_symbol(input int k, input int period, input int spacing = 0);
    int n = 0;
    int base = k * ANTENNAS * SAMPLES;

    for (int offset = 0; offset < period; offset++) begin
      int due = (spacing == 0) ? n * 75 / 8 : n * spacing;

      smp_sym = (offset == 0);
      if (offset == 0) begin
        strobe_cycle[k] = cycle;
        if (k == 3)
          deadline = cycle + SLOT_DEADLINE;
      end
      smp_valid = '0;
      if (n < SAMPLES && offset == due) begin
        for (int a = 0; a < ANTENNAS; a++)
          smp_data[a] = sample_mem[base + a * SAMPLES + n][31:0];
        smp_valid = '1;
        n++;
      end
      @(negedge clk);
    end
    smp_sym   = 1'b0;
    smp_valid = '0;
    if (n != SAMPLES)
      fail($sformatf("symbol %0d: only %0d samples fit in %0d cycles", k, n, period));
  endtask

  task automatic send_zone();
    @(negedge clk);
    for (int k = 0; k < SYMBOLS; k++) begin
      if (test_name == "early" && k == 2) begin
        send_symbol(k, EARLY_PERIOD, FAST_SPACING);
      end else begin
        if (test_name == "late" && k == 3)
          repeat (LATE_CYCLES) @(negedge clk);
        send_symbol(k, SYMBOL_CYCLES);
      end
    end
    $display("symbol 3 strobe at cycle %0d, %0d cycles after symbol 2's, slot 0 deadline %0d",
             strobe_cycle[3], strobe_cycle[3] - strobe_cycle[2], deadline);
  endtask

  // ==========================================================================
  // Tile monitor and tile_ready (clk)
  // ==========================================================================

  bit           monitor_on   = 1'b0;
  int           word_index   = 0;
  int           slot_count   [2] = '{0, 0};
  int           slot_first   [2] = '{0, 0};
  int           slot_last    [2] = '{0, 0};
  int           slot0_tiles  = 0;
  int           ready_low_from  = -1;
  logic         stalled      = 1'b0;
  logic [143:0] held_word    = '0;

  // Slot 0 may end early at a tile boundary. Its words must then be an exact
  // prefix of the slot, and slot 1 must follow from its first word.
  function automatic void take_word(input logic [143:0] word);
    int slot;

    if (word_index >= expected_words) begin
      fail($sformatf("tile word %0d beyond the %0d expected: %h", word_index, expected_words, word));
      return;
    end
    if (word !== expect_mem[word_index][143:0]) begin
      if (word_index < slot_words && word_index % POSITIONS == 0
          && word === expect_mem[slot_words][143:0]) begin
        slot0_tiles = word_index / POSITIONS;
        word_index  = slot_words;
      end else begin
        fail($sformatf("tile word %0d (tag %h): got %h, expected %h", word_index,
                       expect_mem[word_index][143:128], word, expect_mem[word_index][143:0]));
      end
    end

    slot = word_index / slot_words;
    if (slot_count[slot] == 0)
      slot_first[slot] = cycle;
    slot_last[slot] = cycle;
    slot_count[slot]++;
    word_index++;
  endfunction

  // tile_ready is set here, so the transfer test at the falling edge sees the
  // value that the next rising edge samples.
  always @(negedge clk) begin
    if (ready_low_from < 0 && monitor_on && tile_valid === 1'b1)
      ready_low_from = cycle;
    tile_ready = !(ready_low_from >= 0 && (deadline == 0 || cycle < deadline - RELEASE_LEAD));

    if (rst_n !== 1'b1) begin
      if (tile_valid === 1'b1)
        fail("tile_valid high in reset");
      stalled = 1'b0;
    end else if (monitor_on) begin
      if (stalled && (tile_valid !== 1'b1 || {tile_tag, tile_data} !== held_word))
        fail("tile word changed while tile_ready was low");
      if (tile_valid === 1'b1 && tile_ready)
        take_word({tile_tag, tile_data});
      stalled   = tile_valid === 1'b1 && !tile_ready;
      held_word = {tile_tag, tile_data};
    end
  end

  // ==========================================================================
  // OVERRUN around the deadline (rclk)
  // ==========================================================================

  logic [31:0] errors_before = '0;
  logic [31:0] errors_after  = '0;

  task automatic watch_overrun();
    while (deadline == 0)
      @(negedge clk);
    while (cycle < deadline + FLAG_CLEAR_AT)
      @(negedge clk);
    reg_read(ADDR_ERRORS, errors_before);
    while (cycle < deadline + FLAG_SET_AT)
      @(negedge clk);
    reg_read(ADDR_ERRORS, errors_after);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_deadline();
    logic [31:0] value;
    logic [63:0] entry;
    int          start;
    int          wrong = 0;

    load_case("backpressure");
    start_device();
    init_device();

    monitor_on = 1'b1;
    fork
      send_zone();
      watch_overrun();
    join

    start = cycle;
    while (word_index < expected_words && cycle - start < 2 * SYMBOL_CYCLES)
      @(negedge clk);
    if (word_index < expected_words)
      fail($sformatf("%0d of %0d tile words", word_index, expected_words));
    start = cycle;
    do
      reg_read(ADDR_STATUS, value);
    while (value[0] !== 1'b0 && cycle - start < SYMBOL_CYCLES);
    if (value[0] !== 1'b0 || value[15:8] !== 8'd2 || value[31:24] !== 8'd1)
      fail($sformatf("STATUS %h after the zone, expected it closed with 2 slots gathered", value));

    // Slot 0 cut at its deadline, counted from the strobe of symbol 3
    $display("tile_ready low from cycle %0d to %0d", ready_low_from, deadline - RELEASE_LEAD);
    $display("slot 0: %0d tiles, last word at cycle %0d, %0d from the deadline", slot0_tiles,
             slot_last[0], slot_last[0] - deadline);
    $display("slot 1: %0d tiles", slot_count[1] / POSITIONS);
    $display("ERRORS %h at %0d and %h at %0d cycles from the deadline", errors_before,
             FLAG_CLEAR_AT, errors_after, FLAG_SET_AT);
    if (slot0_tiles == 0 || slot_count[0] != slot0_tiles * POSITIONS)
      fail($sformatf("slot 0 sent %0d words, expected a cut at a tile", slot_count[0]));
    if (slot_last[0] < deadline - LAST_WORD_EARLY || slot_last[0] > deadline + LAST_WORD_LATE)
      fail($sformatf("slot 0's last word %0d cycles from the deadline, expected %0d to %0d",
                     slot_last[0] - deadline, -LAST_WORD_EARLY, LAST_WORD_LATE));
    if (errors_before[6:0] !== 7'h00)
      fail($sformatf("ERRORS %h %0d cycles before the deadline", errors_before, -FLAG_CLEAR_AT));
    if (errors_after[6:0] !== OVERRUN)
      fail($sformatf("ERRORS %h %0d cycles after the deadline", errors_after, FLAG_SET_AT));

    // The next slot is whole, and no other flag is raised
    if (slot_count[1] != slot_words)
      fail($sformatf("slot 1 sent %0d words, expected %0d", slot_count[1], slot_words));
    reg_check(ADDR_ERRORS, 32'(OVERRUN), 32'h7F);
    reg_write(ADDR_ERRORS, 32'h7F);
    reg_check(ADDR_ERRORS, 32'h0, 32'h7F);

    // With no loop gain the user table holds slot 1's pilot sums
    for (int u = 0; u < USERS; u++) begin
      reg_read(ADDR_USER + 10'(2 * u), entry[31:0]);
      reg_read(ADDR_USER + 10'(2 * u + 1), entry[63:32]);
      if (entry !== users_mem[u][63:0]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("user %0d reads %h, expected %h", u, entry, users_mem[u][63:0]));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "late" || test_name == "early")
      run_deadline();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_test();
  end

endmodule
