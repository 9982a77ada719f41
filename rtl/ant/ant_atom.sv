// -----------------------------------------------------------------------------
// ant_atom.sv    Radix-4 butterfly accumulator and write-back words
// -----------------------------------------------------------------------------

module ant_atom (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        input_valid,
  input  logic [31:0] sample,

  output logic        word_load,
  output logic        word_valid,
  output logic [31:0] word
);

  // ---------------------------------------------------------------------------
  // Input count and output sequence
  // ---------------------------------------------------------------------------
  logic [1:0] input_index;
  logic [1:0] words_pending;
  logic       last_input;

  assign last_input = input_valid && (input_index == 2'd3);
  assign word_load = last_input || (words_pending != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_index <= '0;
      words_pending <= '0;
      word_valid <= 1'b0;
    end else if (clear) begin
      input_index <= '0;
      words_pending <= '0;
      word_valid <= 1'b0;
    end else begin
      if (input_valid) begin
        input_index <= input_index + 2'd1;
      end

      if (last_input) begin
        words_pending <= 2'd3;
      end else if (words_pending != 2'd0) begin
        words_pending <= words_pending - 2'd1;
      end

      word_valid <= word_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation by (-j)^r of the input
  // ---------------------------------------------------------------------------
  logic signed [17:0] sample_real;
  logic signed [17:0] sample_imag;
  logic signed [17:0] term_real [4];
  logic signed [17:0] term_imag [4];

  assign sample_real = 18'($signed(sample[31:16]));
  assign sample_imag = 18'($signed(sample[15:0]));

  // Output k takes input m rotated by (-j)^(m k).
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (2'(int'(input_index) * k))
        2'd0: begin
          term_real[k] = sample_real;
          term_imag[k] = sample_imag;
        end
        2'd1: begin
          term_real[k] = sample_imag;
          term_imag[k] = -sample_real;
        end
        2'd2: begin
          term_real[k] = -sample_real;
          term_imag[k] = -sample_imag;
        end
        default: begin
          term_real[k] = -sample_imag;
          term_imag[k] = sample_real;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators and saturated outputs
  // ---------------------------------------------------------------------------
  logic signed [17:0] sum_real [4];
  logic signed [17:0] sum_imag [4];
  logic signed [18:0] total_real [4];
  logic signed [18:0] total_imag [4];
  logic [31:0]        output_word [4];

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total_real[k] = 19'(sum_real[k]) + 19'(term_real[k]);
      total_imag[k] = 19'(sum_imag[k]) + 19'(term_imag[k]);
      output_word[k] = {saturate(total_real[k]), saturate(total_imag[k])};
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sum_real[k] <= '0;
        sum_imag[k] <= '0;
      end
    end else if (input_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (input_index == 2'd0) begin
          sum_real[k] <= term_real[k];
          sum_imag[k] <= term_imag[k];
        end else begin
          sum_real[k] <= total_real[k][17:0];
          sum_imag[k] <= total_imag[k][17:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back words, y0 first
  // ---------------------------------------------------------------------------
  logic [31:0] held [1:3];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      held[1] <= '0;
      held[2] <= '0;
      held[3] <= '0;
    end else if (last_input) begin
      word <= output_word[0];
      held[1] <= output_word[1];
      held[2] <= output_word[2];
      held[3] <= output_word[3];
    end else if (words_pending != 2'd0) begin
      word <= held[1];
      held[1] <= held[2];
      held[2] <= held[3];
    end
  end

endmodule
