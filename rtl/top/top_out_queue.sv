// -----------------------------------------------------------------------------
// top_out_queue.sv    Output queue with whole-tile credits
// -----------------------------------------------------------------------------

module top_out_queue #(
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
  // Tiles that hold a tag at once: from the write of a tile's first word to
  // the load of its last, at most three (specification, section 3.7)
  localparam int TAGS         = 3;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   credits;
  logic [ENTRIES-1:0]      entry_clk;
  logic [127:0]            entry [ENTRIES];
  logic                    load;
  logic                    transfer;
  logic                    queue_clk;

  // The written tag's fields: tile index, position and the field that the
  // position carries (exponent at 0, slot at 1, frame at 2, else 0)
  logic [7:0]              write_tile;
  logic [3:0]              write_position;
  logic [3:0]              write_field;
  logic [1:0]              tag_write;
  logic [1:0]              tag_read;
  logic [3:0]              read_position;
  logic [7:0]              tag_tile  [TAGS];
  logic [3:0]              tag_exp   [TAGS];
  logic [3:0]              tag_slot  [TAGS];
  logic [3:0]              tag_frame [TAGS];
  logic [3:0]              read_field;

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
  // Storage of the tile words, each entry clocked only when written
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_gate (
      .clk     (queue_clk),
      .enable  (write_valid && (write_pointer == POINTER_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [127:0] value;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_entry[127:0];
      end
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Tags, one a tile
  // ---------------------------------------------------------------------------
  // Tiles are written whole and in position order, and are read in the same
  // order, so a word's tag is its tile's index, its position within the tile
  // and, at positions 0 to 2, the field written with that position. Each tile
  // keeps these in one of three tag slots, from the write of its first word to
  // the load of its last; the read side counts the positions again.

  assign write_tile = write_entry[143:136];
  assign write_position = write_entry[135:132];
  assign write_field = write_entry[131:128];

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAGS; i++) begin
        tag_tile[i] <= '0;
        tag_exp[i] <= '0;
        tag_slot[i] <= '0;
        tag_frame[i] <= '0;
      end
    end else begin
      if (write_valid && write_position == 4'd0) begin
        tag_tile[tag_write] <= write_tile;
        tag_exp[tag_write] <= write_field;
      end
      if (write_valid && write_position == 4'd1) begin
        tag_slot[tag_write] <= write_field;
      end
      if (write_valid && write_position == 4'd2) begin
        tag_frame[tag_write] <= write_field;
      end
    end
  end

  always_comb begin
    case (read_position)
      4'd0:    read_field = tag_exp[tag_read];
      4'd1:    read_field = tag_slot[tag_read];
      4'd2:    read_field = tag_frame[tag_read];
      default: read_field = 4'd0;
    endcase
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      read_position <= '0;
    end else begin
      if (write_valid && write_position == 4'(TILE_WORDS - 1)) begin
        tag_write <= (tag_write == 2'(TAGS - 1)) ? '0 : tag_write + 2'd1;
      end
      if (load) begin
        if (read_position == 4'(TILE_WORDS - 1)) begin
          read_position <= '0;
          tag_read <= (tag_read == 2'(TAGS - 1)) ? '0 : tag_read + 2'd1;
        end else begin
          read_position <= read_position + 4'd1;
        end
      end
    end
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
        tile_data <= entry[read_pointer];
        tile_tag <= {tag_tile[tag_read], read_position, read_field};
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
