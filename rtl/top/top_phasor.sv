// -----------------------------------------------------------------------------
// top_phasor.sv    Timing-correction phasor from slope and bin
// -----------------------------------------------------------------------------

module top_phasor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_buf,
  input  logic [9:0]  in_bin,
  input  logic [15:0] in_slope,
  output logic        out_valid,
  output logic [1:0]  out_buf,
  output logic [9:0]  out_bin,
  output logic [31:0] out_phasor
);

  localparam logic signed [14:0] FINE_STEP = 15'sd6434;
  localparam logic signed [15:0] LIMIT     = 16'sd32767;

  // ---------------------------------------------------------------------------
  // Stage 1: phase word
  // ---------------------------------------------------------------------------

  logic        valid_1;
  logic [1:0]  buf_1;
  logic [9:0]  bin_1;
  logic [15:0] phase_1;
  logic [15:0] product_1;

  // The bin address read as a signed 10-bit number is the subcarrier index.
  assign product_1 = 16'($signed(in_slope) * $signed(in_bin));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      buf_1 <= '0;
      bin_1 <= '0;
      phase_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      if (in_valid) begin
        buf_1 <= in_buf;
        bin_1 <= in_bin;
        phase_1 <= product_1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: octant fold and coarse table
  // ---------------------------------------------------------------------------

  logic        valid_2;
  logic [1:0]  buf_2;
  logic [9:0]  bin_2;
  logic [2:0]  octant_2;
  logic [14:0] cosine_2;
  logic [14:0] sine_2;
  logic [5:0]  offset_2;
  logic [12:0] folded;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;

  assign folded = phase_1[13] ? ~phase_1[12:0] : phase_1[12:0];

  top_phasor_table u_table (
    .index  (folded[12:6]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      buf_2 <= '0;
      bin_2 <= '0;
      octant_2 <= '0;
      cosine_2 <= '0;
      sine_2 <= '0;
      offset_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        buf_2 <= buf_1;
        bin_2 <= bin_1;
        octant_2 <= phase_1[15:13];
        cosine_2 <= table_cosine;
        sine_2 <= table_sine;
        offset_2 <= {~folded[5], folded[4:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: fine offset times the coarse values
  // ---------------------------------------------------------------------------

  logic               valid_3;
  logic [1:0]         buf_3;
  logic [9:0]         bin_3;
  logic [2:0]         octant_3;
  logic [14:0]        cosine_3;
  logic [14:0]        sine_3;
  logic signed [21:0] offset_sine_3;
  logic signed [21:0] offset_cosine_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      buf_3 <= '0;
      bin_3 <= '0;
      octant_3 <= '0;
      cosine_3 <= '0;
      sine_3 <= '0;
      offset_sine_3 <= '0;
      offset_cosine_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      if (valid_2) begin
        buf_3 <= buf_2;
        bin_3 <= bin_2;
        octant_3 <= octant_2;
        cosine_3 <= cosine_2;
        sine_3 <= sine_2;
        offset_sine_3 <= $signed(offset_2) * $signed({1'b0, sine_2});
        offset_cosine_3 <= $signed(offset_2) * $signed({1'b0, cosine_2});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: scale by the angle step and round
  // ---------------------------------------------------------------------------

  logic               valid_4;
  logic [1:0]         buf_4;
  logic [9:0]         bin_4;
  logic [2:0]         octant_4;
  logic [14:0]        cosine_4;
  logic [14:0]        sine_4;
  logic signed [8:0]  cosine_step_4;
  logic signed [8:0]  sine_step_4;
  logic signed [36:0] cosine_scaled;
  logic signed [36:0] sine_scaled;

  assign cosine_scaled = offset_sine_3 * FINE_STEP + 37'sd33554432;
  assign sine_scaled = offset_cosine_3 * FINE_STEP + 37'sd33554432;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      buf_4 <= '0;
      bin_4 <= '0;
      octant_4 <= '0;
      cosine_4 <= '0;
      sine_4 <= '0;
      cosine_step_4 <= '0;
      sine_step_4 <= '0;
    end else begin
      valid_4 <= valid_3;
      if (valid_3) begin
        buf_4 <= buf_3;
        bin_4 <= bin_3;
        octant_4 <= octant_3;
        cosine_4 <= cosine_3;
        sine_4 <= sine_3;
        cosine_step_4 <= 9'(cosine_scaled >>> 26);
        sine_step_4 <= 9'(sine_scaled >>> 26);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output: clamp and unfold, registered by the issue stage
  // ---------------------------------------------------------------------------

  logic signed [16:0] cosine_sum;
  logic signed [16:0] sine_sum;
  logic signed [15:0] cosine_fine;
  logic signed [15:0] sine_fine;
  logic signed [15:0] real_part;
  logic signed [15:0] imag_part;

  assign cosine_sum = $signed({2'b00, cosine_4}) - 17'(cosine_step_4);
  assign sine_sum = $signed({2'b00, sine_4}) + 17'(sine_step_4);

  always_comb begin
    if (cosine_sum > 17'(LIMIT)) begin
      cosine_fine = LIMIT;
    end else if (cosine_sum < -17'(LIMIT)) begin
      cosine_fine = -LIMIT;
    end else begin
      cosine_fine = 16'(cosine_sum);
    end
    if (sine_sum > 17'(LIMIT)) begin
      sine_fine = LIMIT;
    end else if (sine_sum < -17'(LIMIT)) begin
      sine_fine = -LIMIT;
    end else begin
      sine_fine = 16'(sine_sum);
    end
  end

  // The phasor is (cos, -sin) of the unfolded angle.
  always_comb begin
    case (octant_4)
      3'd0:    real_part = cosine_fine;
      3'd1:    real_part = sine_fine;
      3'd2:    real_part = -sine_fine;
      3'd3:    real_part = -cosine_fine;
      3'd4:    real_part = -cosine_fine;
      3'd5:    real_part = -sine_fine;
      3'd6:    real_part = sine_fine;
      default: real_part = cosine_fine;
    endcase
    case (octant_4)
      3'd0:    imag_part = -sine_fine;
      3'd1:    imag_part = -cosine_fine;
      3'd2:    imag_part = -cosine_fine;
      3'd3:    imag_part = -sine_fine;
      3'd4:    imag_part = sine_fine;
      3'd5:    imag_part = cosine_fine;
      3'd6:    imag_part = cosine_fine;
      default: imag_part = sine_fine;
    endcase
  end

  assign out_valid = valid_4;
  assign out_buf = buf_4;
  assign out_bin = bin_4;
  assign out_phasor = {real_part, imag_part};

endmodule
