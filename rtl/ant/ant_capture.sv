// -----------------------------------------------------------------------------
// ant_capture.sv    Sample capture into the symbol buffers
// -----------------------------------------------------------------------------

module ant_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sym,
  input  logic [1:0]  ctl_buf,

  output logic        write_enable,
  output logic [1:0]  write_buffer,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,

  output logic        capture_open,
  output logic [1:0]  capture_buffer,
  output logic        start_event,
  output logic        good_event,
  output logic        short_event,
  output logic        extra_event,
  output logic [1:0]  event_buffer,
  output logic [1:0]  first_shift
);

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam int PREFIX_LENGTH = 128;
  localparam int SYMBOL_LENGTH = 1152;
  localparam int CAPTURE_LIMIT = 10796;
  localparam int EXTRA_LIMIT   = 10798;

  // ---------------------------------------------------------------------------
  // Sample port registers
  // ---------------------------------------------------------------------------
  logic [31:0] sample_data;
  logic        sample_valid;
  logic        strobe;
  logic [1:0]  strobe_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_valid <= 1'b0;
      strobe <= 1'b0;
      strobe_buffer <= '0;
    end else begin
      sample_data <= smp_data;
      sample_valid <= smp_valid;
      strobe <= smp_sym;
      strobe_buffer <= ctl_buf;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample classification
  // ---------------------------------------------------------------------------
  logic [10:0] sample_count;
  logic [13:0] elapsed;
  logic        closed_good;
  logic        extra_seen;
  logic [2:0]  magnitude;

  logic        timed_out;
  logic        take_sample;
  logic        useful_sample;
  logic        last_sample;
  logic        extra_sample;
  logic [9:0]  useful_index;
  logic [2:0]  sample_magnitude;
  logic [2:0]  magnitude_next;

  assign timed_out = capture_open && (elapsed == 14'(CAPTURE_LIMIT));
  assign take_sample = capture_open && !timed_out && sample_valid;
  assign useful_sample = take_sample && (sample_count >= 11'(PREFIX_LENGTH));
  assign last_sample = take_sample && (sample_count == 11'(SYMBOL_LENGTH - 1));
  assign extra_sample = !capture_open && closed_good && !extra_seen && sample_valid && (elapsed < 14'(EXTRA_LIMIT));
  assign useful_index = sample_count[9:0] - 10'(PREFIX_LENGTH);

  // Only bits 14 to 12 of the magnitude code can set a stage shift.
  assign sample_magnitude = (sample_data[30:28] ^ {3{sample_data[31]}}) | (sample_data[14:12] ^ {3{sample_data[15]}});
  assign magnitude_next = magnitude | sample_magnitude;

  // ---------------------------------------------------------------------------
  // Capture state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_open <= 1'b0;
      capture_buffer <= '0;
      sample_count <= '0;
      elapsed <= '0;
      closed_good <= 1'b0;
      extra_seen <= 1'b0;
      magnitude <= '0;
    end else if (strobe) begin
      capture_open <= 1'b1;
      capture_buffer <= strobe_buffer;
      sample_count <= {10'd0, sample_valid};
      elapsed <= 14'd1;
      closed_good <= 1'b0;
      extra_seen <= 1'b0;
      magnitude <= '0;
    end else begin
      if (elapsed != 14'(EXTRA_LIMIT)) begin
        elapsed <= elapsed + 14'd1;
      end

      if (timed_out) begin
        capture_open <= 1'b0;
      end

      if (take_sample) begin
        sample_count <= sample_count + 11'd1;
      end

      if (useful_sample) begin
        magnitude <= magnitude_next;
      end

      if (last_sample) begin
        capture_open <= 1'b0;
        closed_good <= 1'b1;
      end

      if (extra_sample) begin
        extra_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_buffer <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= useful_sample && !strobe;
      if (useful_sample) begin
        write_buffer <= capture_buffer;
        write_address <= {useful_index[1:0], useful_index[3:2], useful_index[5:4], useful_index[7:6], useful_index[9:8]};
        write_data <= sample_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_event <= 1'b0;
      good_event <= 1'b0;
      short_event <= 1'b0;
      extra_event <= 1'b0;
      event_buffer <= '0;
      first_shift <= '0;
    end else begin
      start_event <= strobe;
      good_event <= last_sample && !strobe;
      short_event <= capture_open && (strobe || timed_out);
      extra_event <= extra_sample && !strobe;

      if (strobe || timed_out || last_sample || extra_sample) begin
        event_buffer <= capture_buffer;
      end

      if (magnitude_next[2]) begin
        first_shift <= 2'd3;
      end else if (magnitude_next[1]) begin
        first_shift <= 2'd2;
      end else begin
        first_shift <= {1'b0, magnitude_next[0]};
      end
    end
  end

endmodule
