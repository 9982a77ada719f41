// -----------------------------------------------------------------------------
// top_gather_io.sv    Gather issue and return registers
// -----------------------------------------------------------------------------

module top_gather_io (
  input  logic         clk,
  input  logic         rst_n,

  // From the phasor generator
  input  logic         in_valid,
  input  logic [1:0]   in_buf,
  input  logic [9:0]   in_bin,
  input  logic [31:0]  in_phasor,
  input  logic [3:0]   slot_exp,

  // To every partition
  output logic         gth_req,
  output logic [1:0]   gth_buf,
  output logic [9:0]   gth_bin,
  output logic [31:0]  gth_phasor,
  output logic [3:0]   gth_exp,

  // From the partitions, antenna a in bits 32a+31..32a
  input  logic [127:0] gth_data,

  // Returns
  output logic         ret_valid,
  output logic [127:0] ret_data
);

  localparam int RETURN_EDGE = 9;

  logic [RETURN_EDGE-1:1] in_flight;

  // Issue, edge 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gth_req <= 1'b0;
      gth_buf <= '0;
      gth_bin <= '0;
      gth_phasor <= '0;
      gth_exp <= '0;
    end else begin
      gth_req <= in_valid;
      gth_exp <= slot_exp;
      if (in_valid) begin
        gth_buf <= in_buf;
        gth_bin <= in_bin;
        gth_phasor <= in_phasor;
      end
    end
  end

  // Return, edge 9, timed by the fixed round trip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      ret_valid <= 1'b0;
      ret_data <= '0;
    end else begin
      in_flight <= {in_flight[RETURN_EDGE-2:1], gth_req};
      ret_valid <= in_flight[RETURN_EDGE-1];
      if (in_flight[RETURN_EDGE-1]) begin
        ret_data <= gth_data;
      end
    end
  end

endmodule
