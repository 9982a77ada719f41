// -----------------------------------------------------------------------------
// top_regport_rclk_r17.sv    Release 1.7's register port in rclk (commit db6ffed), for the probe
// -----------------------------------------------------------------------------

module top_regport_rclk_r17 (
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        ack_level,
  input  logic [31:0] held_rdata,
  output logic        req_level,
  output logic        req_we,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata
);

  logic ack_sync;

  // Request level and its held command
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      req_we <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      req_level <= reg_req;
      if (reg_req && !req_level) begin
        req_we <= reg_we;
        req_addr <= reg_addr;
        req_wdata <= reg_wdata;
      end
    end
  end

  // Acknowledge from the core clock
  sync_2ff u_ack_sync (
    .clk   (rclk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Read data is taken once, while the core holds it behind its acknowledge.
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_sync;
      if (ack_sync && !reg_ack) begin
        reg_rdata <= held_rdata;
      end
    end
  end

endmodule
