// -----------------------------------------------------------------------------
// top_assembler.sv    Tile word and tag assembly
// -----------------------------------------------------------------------------

module top_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_start,
  input  logic [3:0]   slot_exp,
  input  logic [4:0]   slot_number,
  input  logic [7:0]   frame_count,
  input  logic         ret_valid,
  input  logic [127:0] ret_data,
  output logic [3:0]   position,
  output logic         write_valid,
  output logic [143:0] write_entry
);

  logic [7:0] tile_index;
  logic [3:0] field;

  // Tiles return whole and in order, so counting places every word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      tile_index <= '0;
    end else if (slot_start) begin
      position <= '0;
      tile_index <= '0;
    end else if (ret_valid) begin
      if (position == 4'd11) begin
        position <= '0;
        tile_index <= tile_index + 8'd1;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // Low tag field by position
  always_comb begin
    case (position)
      4'd0:    field = slot_exp;
      4'd1:    field = slot_number[3:0];
      4'd2:    field = frame_count[3:0];
      default: field = 4'd0;
    endcase
  end

  assign write_valid = ret_valid;
  assign write_entry = {tile_index, position, field, ret_data};

endmodule
