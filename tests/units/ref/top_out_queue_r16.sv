// -----------------------------------------------------------------------------
// top_out_queue_r16.sv    Release 1.6's output queue (commit 1ccac6d), for comparison
// -----------------------------------------------------------------------------

module top_out_queue_r16 #(
  parameter int ENTRIES = 29
) (
  input  logic         clk,
  input  logic         datapath_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Writes and reservations
  input  logic         write_valid,
  input  logic [143:0] write_entry,
  input  logic         reserve,
  output logic         credit_ok,
  output logic         busy,

  // Tile port
  output logic         tile_valid,
  output logic [127:0] tile_data,
  output logic [15:0]  tile_tag,
  input  logic         tile_ready,

  // Tile held against a low tile_ready
  output logic         tile_stall
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(ENTRIES + 2);
  localparam int TILE_WORDS   = 12;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   credits;
  logic [ENTRIES-1:0]      entry_clk;
  logic [143:0]            entry [ENTRIES];
  logic                    load;
  logic                    transfer;
  logic                    queue_clk;

  // The entries' own gates hang below one gate of the queue, open only in a
  // cycle that writes an entry, so that the free clock stops at it between
  // writes.
  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // ---------------------------------------------------------------------------
  // Storage, each entry clocked only when written
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_gate (
      .clk     (queue_clk),
      .enable  (write_valid && (write_pointer == POINTER_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [143:0] value;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_entry;
      end
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Pointers and output register
  // ---------------------------------------------------------------------------

  assign transfer = tile_valid && tile_ready;
  assign load = (stored != '0) && (!tile_valid || tile_ready);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      tile_valid <= 1'b0;
      tile_data <= '0;
      tile_tag <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
        tile_data <= entry[read_pointer][127:0];
        tile_tag <= entry[read_pointer][143:128];
      end
      stored <= stored + COUNT_BITS'(write_valid) - COUNT_BITS'(load);
      if (load) begin
        tile_valid <= 1'b1;
      end else if (tile_ready) begin
        tile_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits, the entries and the output register together
  // ---------------------------------------------------------------------------

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= COUNT_BITS'(ENTRIES + 1);
    end else begin
      credits <= credits + COUNT_BITS'(transfer) - (reserve ? COUNT_BITS'(TILE_WORDS) : '0);
    end
  end

  assign credit_ok = (credits >= COUNT_BITS'(TILE_WORDS));
  assign busy = tile_valid || (stored != '0);

  // ---------------------------------------------------------------------------
  // Stall event
  // ---------------------------------------------------------------------------
  // Registered on the free clock by the tile port, so that a tile held while
  // the datapath clock is gated off is still seen, and so that one spare
  // flip-flop at the east end can build it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_stall <= 1'b0;
    end else begin
      tile_stall <= tile_valid && !tile_ready;
    end
  end

endmodule
