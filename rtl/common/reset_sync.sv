// -----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // Release stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // The raw reset is passed in scan mode so that shifting never resets a register.
  assign rst_n_out = scan_mode ? rst_n : second;

endmodule
