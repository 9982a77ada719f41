// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlists
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS    = 21;
  localparam int    MAX_SHIFT = 20000;
  localparam real   PERIOD_NS = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent     [MAX_SHIFT];
  logic [CHAINS-1:0] received [MAX_SHIFT];
  int                shifts;

  // --------------------------------------------------------------------------
  // Design, in shift mode with both resets held inactive
  // --------------------------------------------------------------------------
  demod_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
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
    .tile_valid (),
    .tile_ready (1'b0),
    .rclk       (clk),
    .rrst_n     (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Pattern, one pseudo-random word a shift
  // --------------------------------------------------------------------------
  function automatic logic [31:0] next_word(logic [31:0] word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // The pattern bit of shift k is applied before rising edge k and the
  // output is sampled at the following falling edge, so a chain of length L
  // returns bit k after shift k + L - 1.
  initial begin
    logic [31:0] word;
    word = 32'h1234_5679;
    if (!$value$plusargs("shifts=%d", shifts) || shifts > MAX_SHIFT) begin
      $display("SCAN FAIL give +shifts=N, at most %0d", MAX_SHIFT);
      $finish;
    end
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk);
      if (k > 0)
        received[k - 1] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        word = next_word(word);
        sent[k][c] = word[7];
      end
      scan_in = sent[k];
    end
    @(negedge clk);
    received[shifts - 1] = scan_out;
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Length and pattern of each chain
  // --------------------------------------------------------------------------
  // A chain's length is the one delay at which every output bit after the
  // chain has filled equals the bit sent that many shifts before.
  task automatic report();
    for (int c = 0; c < CHAINS; c++) begin
      int length = 0;
      for (int delay = 0; delay < shifts / 2 && length == 0; delay++) begin
        bit intact = 1'b1;
        for (int k = delay; k < shifts && intact; k++)
          intact = received[k][c] === sent[k - delay][c];
        if (intact)
          length = delay + 1;
      end
      if (length > 0)
        $display("SCAN chain %0d length %0d compared %0d", c, length, shifts - length + 1);
      else
        $display("SCAN chain %0d length none", c);
    end
  endtask

endmodule
