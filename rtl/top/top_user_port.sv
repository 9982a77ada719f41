// -----------------------------------------------------------------------------
// top_user_port.sv    User-table port arbiter and read register
// -----------------------------------------------------------------------------

module top_user_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pilot engine, served at once
  input  logic        engine_req,
  input  logic        engine_we,
  input  logic [5:0]  engine_addr,
  input  logic [63:0] engine_wdata,
  output logic        engine_done,

  // Walker slope reads
  input  logic        walk_req,
  input  logic [5:0]  walk_addr,
  output logic        walk_grant,
  output logic        walk_done,

  // Host
  input  logic        host_req,
  input  logic        host_we,
  input  logic [5:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_grant,
  output logic        host_done,

  // Read data for every requester
  output logic [63:0] rdata,

  // Macro pins
  output logic        mem_en,
  output logic        mem_we,
  output logic [5:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  logic [1:0] owner;
  logic [1:0] read_owner;
  logic       read_pending;
  logic       read_capture;
  logic [1:0] capture_owner;

  logic       port_busy;
  logic       port_clk;

  localparam logic [1:0] OWNER_ENGINE = 2'd0;
  localparam logic [1:0] OWNER_WALK   = 2'd1;
  localparam logic [1:0] OWNER_HOST   = 2'd2;

  // Fixed priority
  assign walk_grant = walk_req && !engine_req;
  assign host_grant = host_req && !engine_req && !walk_req;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // Without a request, an access on the memory, a read in flight or an owner
  // still moving down its pipeline, every register holds its value.
  assign port_busy = engine_req | walk_req | host_req | mem_en | read_pending | read_capture
                     | (owner != read_owner) | (read_owner != capture_owner);

  clock_gate u_gate (
    .clk     (clk),
    .enable  (port_busy),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // Port registers
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
      owner <= OWNER_ENGINE;
    end else begin
      mem_en <= engine_req | walk_grant | host_grant;
      if (engine_req) begin
        mem_we <= engine_we;
        mem_addr <= engine_addr;
        mem_wdata <= engine_wdata;
        owner <= OWNER_ENGINE;
      end else if (walk_grant) begin
        mem_we <= 1'b0;
        mem_addr <= walk_addr;
        owner <= OWNER_WALK;
      end else if (host_grant) begin
        mem_we <= host_we;
        mem_addr <= host_addr;
        mem_wdata <= host_wdata;
        owner <= OWNER_HOST;
      end
    end
  end

  // Read register at the macro pins
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_owner <= OWNER_ENGINE;
      read_capture <= 1'b0;
      capture_owner <= OWNER_ENGINE;
      rdata <= '0;
    end else begin
      read_pending <= mem_en & ~mem_we;
      read_owner <= owner;
      read_capture <= read_pending;
      capture_owner <= read_owner;
      if (read_pending) begin
        rdata <= mem_rdata;
      end
    end
  end

  assign engine_done = read_capture && (capture_owner == OWNER_ENGINE);
  assign walk_done = read_capture && (capture_owner == OWNER_WALK);
  assign host_done = read_capture && (capture_owner == OWNER_HOST);

endmodule
