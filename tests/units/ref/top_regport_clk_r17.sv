// -----------------------------------------------------------------------------
// top_regport_clk_r17.sv    Release 1.7's register port in clk (commit db6ffed), for the probe
// -----------------------------------------------------------------------------

module top_regport_clk_r17 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] held_rdata,
  output logic        access_req,
  output logic        access_we,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic        req_sync;
  logic        port_busy;
  logic        port_clk;

  // Request from the register clock
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // Handshake
  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The synchronizer stays on the free clock. Idle without a synchronized
  // request, the port's registers hold their values.
  assign port_busy = req_sync | (state != PORT_IDLE);

  clock_gate u_gate (
    .clk     (clk),
    .enable  (port_busy),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      ack_level <= 1'b0;
      held_rdata <= '0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (req_sync) begin
            access_we <= req_we;
            access_addr <= req_addr;
            access_wdata <= req_wdata;
            state <= PORT_ACCESS;
          end
        end
        PORT_ACCESS: begin
          if (!req_sync) begin
            state <= PORT_IDLE;
          end else if (access_done) begin
            held_rdata <= access_rdata;
            ack_level <= 1'b1;
            state <= PORT_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // A request dropped before its access starts is abandoned.
  assign access_req = (state == PORT_ACCESS) && req_sync;

endmodule
