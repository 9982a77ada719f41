// -----------------------------------------------------------------------------
// top_reset_r17.sv    Release 1.7's reset synchronizers (commit db6ffed), for the probe
// -----------------------------------------------------------------------------

module top_reset_r17 (
  input  logic clk,
  input  logic rst_n,
  input  logic rclk,
  input  logic rrst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic reg_rst_n
);

  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_sync (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

endmodule
