// -----------------------------------------------------------------------------
// top_measure.sv    Transform time and gather round-trip counters
// -----------------------------------------------------------------------------

module top_measure (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] full_seen,
  input  logic [15:0] ready_seen,
  input  logic        slot_start,
  input  logic        issue_valid,
  input  logic [3:0]  return_valid,
  output logic [12:0] fft_cycles,
  output logic        fft_late,
  output logic [3:0]  round_trip
);

  localparam logic [12:0] COUNT_LIMIT = 13'h1fff;
  localparam logic [12:0] FFT_BOUND   = 13'd5400;

  logic [15:0] full_last;
  logic [15:0] ready_last;
  logic [12:0] count [4];
  logic [12:0] last [4];
  logic [3:0]  full_rise;
  logic [3:0]  ready_rise;
  logic        counting;
  logic        flags_moved;
  logic        count_busy;
  logic        capture_busy;
  logic        count_clk;
  logic        measure_clk;
  logic        armed;
  logic        running;
  logic [3:0]  trip;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The counts get a clock while one runs below its limit or a full flag may
  // restart one. The flag copies, the captured times and the round trip get
  // theirs only when a flag differs from its copy or a round-trip measurement
  // is armed, running or starting. A count runs for 8,191 cycles after each
  // transform starts, well into an idle spell, and on one gate it kept the
  // whole unit clocked there (run record R28).
  always_comb begin
    counting = 1'b0;
    for (int a = 0; a < 4; a++) begin
      counting = counting | (count[a] != COUNT_LIMIT);
    end
  end

  assign flags_moved  = (full_seen != full_last) | (ready_seen != ready_last);
  assign count_busy   = counting | flags_moved;
  assign capture_busy = flags_moved | slot_start | armed | running;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (count_busy),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_busy),
    .scan_en (scan_en),
    .gclk    (measure_clk)
  );

  // ---------------------------------------------------------------------------
  // Transform time per antenna
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      full_rise[a] = |(full_seen[4 * a +: 4] & ~full_last[4 * a +: 4]);
      ready_rise[a] = |(ready_seen[4 * a +: 4] & ~ready_last[4 * a +: 4]);
    end
  end

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_last <= '0;
      ready_last <= '0;
      for (int a = 0; a < 4; a++) begin
        last[a] <= '0;
      end
    end else begin
      full_last <= full_seen;
      ready_last <= ready_seen;
      for (int a = 0; a < 4; a++) begin
        if (ready_rise[a]) begin
          last[a] <= (count[a] == COUNT_LIMIT) ? COUNT_LIMIT : count[a] + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        count[a] <= '0;
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (full_rise[a]) begin
          count[a] <= '0;
        end else if (count[a] != COUNT_LIMIT) begin
          count[a] <= count[a] + 13'd1;
        end
      end
    end
  end

  // FFT_LATE set event. A transform is late once its count reaches the
  // bound while its buffer is still full: ready then gives at least the bound
  // plus one. The count runs on to its limit after ready, so the full flag
  // tells a late transform from one that has ended. The count passes the
  // bound once a transform, so the event is one cycle long. It is registered
  // on the free clock and sets the flag in the register file one cycle later
  // (specification, section 5.5), so that each of the two is one register stage
  // that spare cells can build.
  logic late_now;

  always_comb begin
    late_now = 1'b0;
    for (int a = 0; a < 4; a++) begin
      late_now = late_now | (count[a] == FFT_BOUND && |full_last[4 * a +: 4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_late <= 1'b0;
    end else begin
      fft_late <= late_now;
    end
  end

  // Largest of the four
  always_comb begin
    fft_cycles = last[0];
    for (int a = 1; a < 4; a++) begin
      if (last[a] > fft_cycles) begin
        fft_cycles = last[a];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round trip of the first request of each gathered slot
  // ---------------------------------------------------------------------------

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      trip <= '0;
      round_trip <= '0;
    end else begin
      if (slot_start) begin
        armed <= 1'b1;
      end else if (armed && issue_valid) begin
        armed <= 1'b0;
        running <= 1'b1;
        trip <= '0;
      end else if (running && (&return_valid)) begin
        running <= 1'b0;
        round_trip <= trip + 4'd1;
      end else if (running && trip == 4'hf) begin
        running <= 1'b0;
        round_trip <= 4'hf;
      end else if (running) begin
        trip <= trip + 4'd1;
      end
    end
  end

endmodule
