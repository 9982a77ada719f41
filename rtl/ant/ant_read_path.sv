// -----------------------------------------------------------------------------
// ant_read_path.sv    Shared buffer read, shift and complex multiply
// -----------------------------------------------------------------------------

module ant_read_path #(
  parameter int CMUL_MULTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_read,
  input  logic [1:0]  fft_buffer,
  input  logic [9:0]  fft_address,
  input  logic [1:0]  fft_shift,
  input  logic [15:0] twiddle_real,
  input  logic [15:0] twiddle_imag,

  input  logic        gather_read,
  input  logic [1:0]  gather_buffer,
  input  logic [9:0]  gather_address,
  input  logic [3:0]  gather_shift,
  input  logic [31:0] gather_phasor,

  output logic [3:0]  memory_read,
  output logic [9:0]  memory_address,
  input  logic [3:0][31:0] memory_data,

  output logic [31:0] result
);

  // ---------------------------------------------------------------------------
  // Memory address (edge 2 at the macro)
  // ---------------------------------------------------------------------------
  logic [1:0] read_buffer;

  assign read_buffer = fft_read ? fft_buffer : gather_buffer;
  assign memory_address = fft_read ? fft_address : gather_address;

  for (genvar b = 0; b < 4; b++) begin : g_read_enable
    assign memory_read[b] = (fft_read || gather_read) && (read_buffer == 2'(b));
  end

  // ---------------------------------------------------------------------------
  // Operation registers (edge 2)
  // ---------------------------------------------------------------------------
  logic [1:0]  select_second;
  logic [3:0]  shift_second;
  logic        fft_second;
  logic [31:0] phasor_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_second <= '0;
      shift_second <= '0;
      fft_second <= 1'b0;
      phasor_second <= '0;
    end else begin
      select_second <= read_buffer;
      shift_second <= fft_read ? {2'b00, fft_shift} : gather_shift;
      fft_second <= fft_read;
      phasor_second <= gather_phasor;
    end
  end

  // ---------------------------------------------------------------------------
  // Read registers at the macro pins and coefficient (edge 3)
  // ---------------------------------------------------------------------------
  logic [3:0][31:0] read_data;
  logic [1:0]  select_third;
  logic [3:0]  shift_third;
  logic [15:0] coefficient_real;
  logic [15:0] coefficient_imag;

  // No logic may sit ahead of these registers because the macro output
  // arrives late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_third <= '0;
      shift_third <= '0;
      coefficient_real <= '0;
      coefficient_imag <= '0;
    end else begin
      select_third <= select_second;
      shift_third <= shift_second;
      coefficient_real <= fft_second ? twiddle_real : phasor_second[31:16];
      coefficient_imag <= fft_second ? twiddle_imag : phasor_second[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Select and shift (edge 4)
  // ---------------------------------------------------------------------------
  logic [31:0]        selected;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;

  assign selected = read_data[select_third];
  assign sample_real = $signed(selected[31:16]) >>> shift_third;
  assign sample_imag = $signed(selected[15:0]) >>> shift_third;
  assign weight_real = $signed(coefficient_real);
  assign weight_imag = $signed(coefficient_imag);

  // ---------------------------------------------------------------------------
  // Complex multiplier (edges 4 to 6)
  // ---------------------------------------------------------------------------
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;

  if (CMUL_MULTS == 4) begin : g_four_multipliers
    logic signed [15:0] operand_a [4];
    logic signed [15:0] operand_b [4];
    logic signed [24:0] partial_low [4];
    logic signed [23:0] partial_high [4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 4; i++) begin
          operand_a[i] <= '0;
          operand_b[i] <= '0;
        end
      end else begin
        operand_a[0] <= sample_real;
        operand_b[0] <= weight_real;
        operand_a[1] <= sample_imag;
        operand_b[1] <= weight_imag;
        operand_a[2] <= sample_real;
        operand_b[2] <= weight_imag;
        operand_a[3] <= sample_imag;
        operand_b[3] <= weight_real;
      end
    end

    // Each product is split at bit 8 of its second operand to share the
    // multiplier depth between edges 5 and 6.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 4; i++) begin
          partial_low[i] <= '0;
          partial_high[i] <= '0;
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          partial_low[i] <= operand_a[i] * $signed({1'b0, operand_b[i][7:0]});
          partial_high[i] <= operand_a[i] * $signed(operand_b[i][15:8]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_real <= '0;
        product_imag <= '0;
      end else begin
        product_real <= (34'(partial_high[0]) <<< 8) + 34'(partial_low[0]) - (34'(partial_high[1]) <<< 8) - 34'(partial_low[1]);
        product_imag <= (34'(partial_high[2]) <<< 8) + 34'(partial_low[2]) + (34'(partial_high[3]) <<< 8) + 34'(partial_low[3]);
      end
    end
  end else begin : g_three_multipliers
    // Pr = wr (xr + xi) - xi (wr + wi) and Pi = wr (xr + xi) + xr (wi - wr)
    logic signed [16:0] operand_a [3];
    logic signed [16:0] operand_b [3];
    logic signed [25:0] partial_low [3];
    logic signed [25:0] partial_high [3];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          operand_a[i] <= '0;
          operand_b[i] <= '0;
        end
      end else begin
        operand_a[0] <= 17'(sample_real) + 17'(sample_imag);
        operand_b[0] <= 17'(weight_real);
        operand_a[1] <= 17'(sample_imag);
        operand_b[1] <= 17'(weight_real) + 17'(weight_imag);
        operand_a[2] <= 17'(sample_real);
        operand_b[2] <= 17'(weight_imag) - 17'(weight_real);
      end
    end

    // Each product is split at bit 8 of its second operand to share the
    // multiplier depth between edges 5 and 6.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          partial_low[i] <= '0;
          partial_high[i] <= '0;
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          partial_low[i] <= operand_a[i] * $signed({1'b0, operand_b[i][7:0]});
          partial_high[i] <= operand_a[i] * $signed(operand_b[i][16:8]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_real <= '0;
        product_imag <= '0;
      end else begin
        product_real <= (34'(partial_high[0]) <<< 8) + 34'(partial_low[0]) - (34'(partial_high[1]) <<< 8) - 34'(partial_low[1]);
        product_imag <= (34'(partial_high[0]) <<< 8) + 34'(partial_low[0]) + (34'(partial_high[2]) <<< 8) + 34'(partial_low[2]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation (edge 7)
  // ---------------------------------------------------------------------------
  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;
  logic [15:0]        saturated_real;
  logic [15:0]        saturated_imag;

  assign rounded_real = 19'((product_real + 34'sd16384) >>> 15);
  assign rounded_imag = 19'((product_imag + 34'sd16384) >>> 15);

  always_comb begin
    if (rounded_real > 19'sd32767) begin
      saturated_real = 16'h7fff;
    end else if (rounded_real < -19'sd32768) begin
      saturated_real = 16'h8000;
    end else begin
      saturated_real = rounded_real[15:0];
    end

    if (rounded_imag > 19'sd32767) begin
      saturated_imag = 16'h7fff;
    end else if (rounded_imag < -19'sd32768) begin
      saturated_imag = 16'h8000;
    end else begin
      saturated_imag = rounded_imag[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {saturated_real, saturated_imag};
    end
  end

endmodule
