// -----------------------------------------------------------------------------
// ant_buffers.sv    Symbol buffer states, exponents and control port
// -----------------------------------------------------------------------------

module ant_buffers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        capture_open,
  input  logic [1:0]  capture_buffer,
  input  logic        start_event,
  input  logic        good_event,
  input  logic        short_event,
  input  logic        extra_event,
  input  logic [1:0]  event_buffer,
  input  logic [1:0]  first_shift,

  input  logic        fft_busy,
  input  logic [1:0]  fft_buffer,
  input  logic        fft_done,
  input  logic [3:0]  fft_exponent,

  input  logic        gather_busy,
  input  logic        clash_event,

  output logic [3:0]  full,
  output logic [3:0]  bad,
  output logic [7:0]  first_shifts,
  output logic [15:0] exponents,

  input  logic [3:0]  ctl_release,
  output logic [3:0]  ctl_full,
  output logic [3:0]  ctl_ready,
  output logic [3:0]  ctl_bad,
  output logic [15:0] ctl_exp,
  output logic        ctl_idle,
  output logic        ctl_err_short,
  output logic        ctl_err_extra,
  output logic        ctl_err_clash
);

  // ---------------------------------------------------------------------------
  // Release register
  // ---------------------------------------------------------------------------
  logic [3:0] release_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_request <= '0;
    end else begin
      release_request <= ctl_release;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer states
  // ---------------------------------------------------------------------------
  logic [3:0] ready;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic started;
    logic closed_good;
    logic closed_short;
    logic extra;
    logic transforming;
    logic transformed;
    logic released;

    assign started = start_event && (capture_buffer == 2'(b));
    assign closed_good = good_event && (event_buffer == 2'(b));
    assign closed_short = short_event && (event_buffer == 2'(b));
    assign extra = extra_event && (event_buffer == 2'(b));
    assign transforming = fft_busy && (fft_buffer == 2'(b));
    assign transformed = fft_done && (fft_buffer == 2'(b));
    assign released = release_request[b] && !(capture_open && (capture_buffer == 2'(b))) && !transforming;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full[b] <= 1'b0;
        ready[b] <= 1'b0;
        bad[b] <= 1'b0;
        first_shifts[2*b+:2] <= '0;
        exponents[4*b+:4] <= '0;
      end else if (started) begin
        full[b] <= 1'b0;
        ready[b] <= 1'b0;
        bad[b] <= 1'b0;
      end else begin
        if (closed_good) begin
          full[b] <= 1'b1;
          first_shifts[2*b+:2] <= first_shift;
        end

        // A buffer that closed good is transformed even if an extra sample
        // spoils it later, and then shows bad instead of ready.
        if (closed_short || extra) begin
          bad[b] <= 1'b1;
        end

        if (transformed) begin
          full[b] <= 1'b0;
          ready[b] <= !(bad[b] || extra);
          exponents[4*b+:4] <= fft_exponent;
        end

        if (released) begin
          ready[b] <= 1'b0;
          bad[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control port registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_full <= '0;
      ctl_ready <= '0;
      ctl_bad <= '0;
      ctl_exp <= '0;
      ctl_idle <= 1'b0;
      ctl_err_short <= 1'b0;
      ctl_err_extra <= 1'b0;
      ctl_err_clash <= 1'b0;
    end else begin
      ctl_full <= full;
      ctl_ready <= ready;
      ctl_bad <= bad;
      ctl_exp <= exponents;
      // The good close is one edge ahead of full, so it counts as busy too.
      ctl_idle <= !capture_open && !good_event && !fft_busy && (full == 4'd0) && !gather_busy;
      ctl_err_short <= short_event;
      ctl_err_extra <= extra_event;
      ctl_err_clash <= clash_event;
    end
  end

endmodule
