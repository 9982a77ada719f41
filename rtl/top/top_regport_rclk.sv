// -----------------------------------------------------------------------------
// top_regport_rclk.sv    Register port, request and acknowledge in rclk
// -----------------------------------------------------------------------------

module top_regport_rclk (
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        ack_rst_n,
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

  // Request level
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else begin
      req_level <= reg_req;
    end
  end

  // The command has no reset, because clk may still be taking it when the
  // register port alone is reset. It changes only with a new request.
  always_ff @(posedge rclk) begin
    if (reg_req && !req_level) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Acknowledge from the core clock. Its reset follows both domains, so
  // that no acknowledge comes out while the core is in reset.
  sync_2ff u_ack_sync (
    .clk   (rclk),
    .rst_n (ack_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Read data is taken once, while the core holds it behind its acknowledge.
  always_ff @(posedge rclk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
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
