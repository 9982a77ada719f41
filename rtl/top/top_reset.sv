// -----------------------------------------------------------------------------
// top_reset.sv    Reset synchronizers for the core and register clocks
// -----------------------------------------------------------------------------

module top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic rclk,
  input  logic rrst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic reg_rst_n,
  output logic ack_rst_n
);

  logic either_rst_n;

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

  // Acknowledge path of the register port, in reset while either domain is
  assign either_rst_n = rst_n & rrst_n;

  reset_sync u_ack_reset (
    .clk       (rclk),
    .rst_n     (either_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ack_rst_n)
  );

endmodule
