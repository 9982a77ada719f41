// -----------------------------------------------------------------------------
// top_walker.sv    Tile-map walk and gather requests
// -----------------------------------------------------------------------------

module top_walker (
  input  logic        clk,
  input  logic        rst_n,

  // Slot
  input  logic        walk_start,
  input  logic [8:0]  tiles_per_slot,
  input  logic [5:0]  slot_buffers,
  input  logic        time_ok,
  input  logic        credit_ok,
  output logic        walk_done,
  output logic        event_overrun,

  // Tile map
  output logic        map_req,
  output logic [7:0]  map_addr,
  input  logic        map_done,
  input  logic [15:0] map_data,

  // User slope
  output logic        user_req,
  output logic [5:0]  user_addr,
  input  logic        user_grant,
  input  logic        user_done,
  input  logic [63:0] user_rdata,

  // Tile start
  output logic        reserve,
  output logic [5:0]  tile_user,

  // Requests
  output logic        req_valid,
  output logic [1:0]  req_buf,
  output logic [9:0]  req_bin,
  output logic [15:0] req_slope
);

  typedef enum logic [2:0] {
    FETCH_EMPTY,
    FETCH_MAP,
    FETCH_SLOPE_REQ,
    FETCH_SLOPE,
    FETCH_READY
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         walking;
  logic [8:0]   fetch_index;
  logic [5:0]   next_user;
  logic [9:0]   next_bin;
  logic [15:0]  next_slope;
  logic         issuing;
  logic [3:0]   position;
  logic [9:0]   tile_bin;
  logic [15:0]  tile_slope;
  logic         boundary;
  logic         next_ready;
  logic         stop;
  logic         finished;

  // Tile boundary and start
  assign boundary = !issuing || (position == 4'd11);
  assign next_ready = (fetch_state == FETCH_READY);
  assign reserve = walking && boundary && next_ready && time_ok && credit_ok;
  assign stop = walking && boundary && next_ready && !time_ok;
  assign finished = walking && !issuing && (fetch_index == tiles_per_slot) && (fetch_state == FETCH_EMPTY);
  assign tile_user = next_user;

  // Prefetch of the next entry and its slope
  assign map_req = walking && (fetch_state == FETCH_EMPTY) && (fetch_index != tiles_per_slot);
  assign map_addr = fetch_index[7:0];
  assign user_req = (fetch_state == FETCH_SLOPE_REQ);
  assign user_addr = next_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      fetch_state <= FETCH_EMPTY;
      fetch_index <= '0;
      next_user <= '0;
      next_bin <= '0;
      next_slope <= '0;
      walk_done <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      walk_done <= stop || finished;
      event_overrun <= stop;

      if (walk_start) begin
        walking <= 1'b1;
        fetch_index <= '0;
      end else if (stop || finished) begin
        walking <= 1'b0;
      end

      case (fetch_state)
        FETCH_EMPTY: begin
          if (map_req) begin
            fetch_state <= FETCH_MAP;
          end
        end
        FETCH_MAP: begin
          if (map_done) begin
            next_user <= map_data[15:10];
            next_bin <= map_data[9:0];
            fetch_state <= FETCH_SLOPE_REQ;
          end
        end
        FETCH_SLOPE_REQ: begin
          if (user_grant) begin
            fetch_state <= FETCH_SLOPE;
          end
        end
        FETCH_SLOPE: begin
          if (user_done) begin
            next_slope <= user_rdata[63:48];
            fetch_state <= FETCH_READY;
          end
        end
        default: begin
          if (reserve || stop) begin
            fetch_state <= FETCH_EMPTY;
          end
        end
      endcase

      if (reserve) begin
        fetch_index <= fetch_index + 9'd1;
      end
    end
  end

  // Twelve requests a tile, symbol by symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      position <= '0;
      tile_bin <= '0;
      tile_slope <= '0;
      req_valid <= 1'b0;
      req_buf <= '0;
      req_bin <= '0;
      req_slope <= '0;
    end else begin
      req_valid <= issuing;
      if (issuing) begin
        req_bin <= tile_bin + 10'(position[1:0]);
        req_slope <= tile_slope;
        case (position[3:2])
          2'd0:    req_buf <= slot_buffers[1:0];
          2'd1:    req_buf <= slot_buffers[3:2];
          default: req_buf <= slot_buffers[5:4];
        endcase
      end

      if (reserve) begin
        issuing <= 1'b1;
        position <= '0;
        tile_bin <= next_bin;
        tile_slope <= next_slope;
      end else if (issuing && position == 4'd11) begin
        issuing <= 1'b0;
      end else if (issuing) begin
        position <= position + 4'd1;
      end
    end
  end

endmodule
