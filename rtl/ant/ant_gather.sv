// -----------------------------------------------------------------------------
// ant_gather.sv    Gather port registers and round-trip control
// -----------------------------------------------------------------------------

module ant_gather (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gth_req,
  input  logic [1:0]  gth_buf,
  input  logic [9:0]  gth_bin,
  input  logic [31:0] gth_phasor,
  input  logic [3:0]  gth_exp,
  output logic [31:0] gth_data,
  output logic        gth_valid,

  input  logic        fft_busy,
  input  logic [15:0] exponents,
  input  logic [31:0] result,

  output logic        read_valid,
  output logic [1:0]  read_buffer,
  output logic [9:0]  read_address,
  output logic [3:0]  read_shift,
  output logic [31:0] read_phasor,
  output logic        clash_event,
  output logic        quiet,
  output logic        busy
);

  localparam int QUIET_CYCLES = 8;

  // ---------------------------------------------------------------------------
  // Input registers (edge 1)
  // ---------------------------------------------------------------------------
  logic       request;
  logic [3:0] slot_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      read_buffer <= '0;
      read_address <= '0;
      read_phasor <= '0;
      slot_exponent <= '0;
    end else begin
      request <= gth_req;
      read_buffer <= gth_buf;
      read_address <= gth_bin;
      read_phasor <= gth_phasor;
      slot_exponent <= gth_exp;
    end
  end

  // ---------------------------------------------------------------------------
  // Service and clash
  // ---------------------------------------------------------------------------
  logic [3:0] buffer_exponent;
  logic [4:0] shift_difference;

  assign read_valid = request && !fft_busy;
  assign clash_event = request && fft_busy;

  assign buffer_exponent = exponents[4*read_buffer+:4];
  assign shift_difference = {1'b0, slot_exponent} - {1'b0, buffer_exponent};
  assign read_shift = shift_difference[4] ? 4'd0 : shift_difference[3:0];

  // ---------------------------------------------------------------------------
  // Valid pipeline (edges 2 to 7)
  // ---------------------------------------------------------------------------
  logic [7:2] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:2], read_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers (edge 8)
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gth_valid <= 1'b0;
      gth_data <= '0;
    end else begin
      gth_valid <= stage_valid[7];
      if (stage_valid[7]) begin
        gth_data <= result;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interlock with the transform
  // ---------------------------------------------------------------------------
  logic [3:0] quiet_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (request) begin
      quiet_count <= '0;
    end else if (quiet_count != 4'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign quiet = (quiet_count == 4'(QUIET_CYCLES)) && !request;
  assign busy = request || (stage_valid != '0) || gth_valid;

endmodule
