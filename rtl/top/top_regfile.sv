// -----------------------------------------------------------------------------
// top_regfile.sv    Control registers, tile-map and user-table windows
// -----------------------------------------------------------------------------

module top_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access from the register port
  input  logic        access_req,
  input  logic        access_we,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Configuration
  output logic        enable,
  output logic [8:0]  frame_nt,
  output logic [5:0]  frame_nz,
  output logic [15:0] loop_gain,

  // Status
  input  logic        zone_active,
  input  logic        gather_busy,
  input  logic [3:0]  ant_idle,
  input  logic [7:0]  slots_gathered,
  input  logic [5:0]  symbol_index,
  input  logic [7:0]  frame_count,
  input  logic [12:0] fft_cycles,
  input  logic [3:0]  round_trip,

  // Error events
  input  logic        event_slot_dropped,
  input  logic        event_overrun,
  input  logic        event_short,
  input  logic        event_extra,
  input  logic        event_missing,
  input  logic        event_extra_strobe,
  input  logic        event_clash,
  input  logic        event_fft_late,
  input  logic        event_tile_stall,

  // Tile-map reads of the walker
  input  logic        walk_map_req,
  input  logic [7:0]  walk_map_addr,
  output logic        walk_map_done,
  output logic [15:0] walk_map_data,

  // Tile-map banks
  output logic        map0_en,
  output logic        map0_we,
  output logic [7:0]  map0_addr,
  output logic [15:0] map0_wdata,
  input  logic [15:0] map0_rdata,
  output logic        map1_en,
  output logic        map1_we,
  output logic [7:0]  map1_addr,
  output logic [15:0] map1_wdata,
  input  logic [15:0] map1_rdata,

  // User table
  output logic        user_req,
  output logic        user_we,
  output logic [5:0]  user_addr,
  output logic [63:0] user_wdata,
  input  logic        user_grant,
  input  logic        user_done,
  input  logic [63:0] user_rdata
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_FRAME_CFG = 10'h002;
  localparam logic [9:0] ADDR_LOOP_GAIN = 10'h003;
  localparam logic [9:0] ADDR_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_ERRORS    = 10'h005;
  localparam logic [9:0] ADDR_MEASURE   = 10'h006;
  localparam logic [31:0] ID_VALUE      = 32'h0DE4_0004;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_MAP,
    ACCESS_USER,
    ACCESS_USER_READ,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          regs_busy;
  logic          regs_clk;
  logic          live;
  logic          is_map;
  logic          is_user;
  logic          accept;
  logic          register_write;
  logic [31:0]   register_rdata;
  logic [2:0]    map_pipe;
  logic          map_target;
  logic          finish;
  logic [31:0]   finish_rdata;

  assign is_map = (access_addr[9:8] == 2'b01);
  assign is_user = (access_addr[9:7] == 3'b100);
  assign accept = (state == ACCESS_IDLE) && access_req;
  assign register_write = accept && access_we && !is_map && !is_user;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic       bank;
  logic       swap_armed;
  logic [6:0] errors;
  logic [6:0] error_set;
  logic [6:0] error_clear;

  assign error_set = {event_clash, event_extra_strobe, event_missing, event_extra,
                      event_short, event_overrun, event_slot_dropped};
  assign error_clear = (register_write && access_addr == ADDR_ERRORS) ? access_wdata[6:0] : 7'd0;

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      swap_armed <= 1'b0;
      bank <= 1'b0;
      frame_nt <= 9'd256;
      frame_nz <= 6'd6;
      loop_gain <= '0;
      errors <= '0;
    end else begin
      if (register_write && access_addr == ADDR_CTRL) begin
        enable <= access_wdata[0];
      end
      if (register_write && access_addr == ADDR_FRAME_CFG) begin
        frame_nt <= access_wdata[8:0];
        frame_nz <= access_wdata[21:16];
      end
      if (register_write && access_addr == ADDR_LOOP_GAIN) begin
        loop_gain <= access_wdata[15:0];
      end

      // A swap waits for the end of the zone.
      if (register_write && access_addr == ADDR_CTRL && access_wdata[1]) begin
        swap_armed <= 1'b1;
      end else if (swap_armed && !zone_active) begin
        swap_armed <= 1'b0;
      end
      if (swap_armed && !zone_active) begin
        bank <= ~bank;
      end

      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // Revision byte
  // Each bit is wired to one cell of its own tie-high and tie-low pair, so
  // that a metal change alone can set any revision.
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    logic high;
    logic low;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low  (.L_LO(low));

    assign revision[bit_index] = ID_VALUE[bit_index] ? high : low;
  end

  // Reserved bits of STATUS (bit 3) and ERRORS (31:8). Each reads the output
  // of a tie-low cell of its own, which synthesis can't see through, so that
  // the read decode keeps an input for the bit and a metal change can connect
  // a new flag there in place of the tie (specification, section 3.10).
  logic [1:1]  status_reserved;
  logic [23:0] errors_reserved;

  for (genvar bit_index = 1; bit_index < 2; bit_index++) begin : g_status_reserved
    sg13g2_tielo u_tie (.L_LO(status_reserved[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_errors_reserved
    sg13g2_tielo u_tie (.L_LO(errors_reserved[bit_index]));
  end

  // FFT_LATE (ERRORS bit 7), set by the measurement unit's registered event
  // and cleared by writing 1, the set winning. It is kept on the free clock,
  // so that the file's clock gate needs no new term for it.
  logic fft_late_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_late_flag <= 1'b0;
    end else begin
      fft_late_flag <= (fft_late_flag & ~(register_write && access_addr == ADDR_ERRORS && access_wdata[7]))
                       | event_fft_late;
    end
  end

  // TILE_STALL (STATUS bit 2), set by the output queue's registered stall
  // event and cleared by writing 1 to bit 2 of STATUS, the set winning
  // (specification, section 5.6). It is kept on the free clock, so that the
  // file's clock gate needs no new term for it.
  logic tile_stall_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_stall_flag <= 1'b0;
    end else begin
      tile_stall_flag <= (tile_stall_flag & ~(register_write && access_addr == ADDR_STATUS && access_wdata[2]))
                         | event_tile_stall;
    end
  end

  // Register read
  always_comb begin
    case (access_addr)
      ADDR_ID:        register_rdata = {ID_VALUE[31:8], revision};
      ADDR_CTRL:      register_rdata = {27'd0, bank, 2'd0, swap_armed, enable};
      ADDR_FRAME_CFG: register_rdata = {10'd0, frame_nz, 7'd0, frame_nt};
      ADDR_LOOP_GAIN: register_rdata = {16'd0, loop_gain};
      ADDR_STATUS:    register_rdata = {frame_count, 2'd0, symbol_index, slots_gathered,
                                        ant_idle, status_reserved, tile_stall_flag, gather_busy, zone_active};
      ADDR_ERRORS:    register_rdata = {errors_reserved, fft_late_flag, errors};
      ADDR_MEASURE:   register_rdata = {12'd0, round_trip, 3'd0, fft_cycles};
      default:        register_rdata = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Tile-map ports
  // ---------------------------------------------------------------------------

  // The walker reads the current bank and the host sees only the next one.
  logic        host_map_go;
  logic        map0_read;
  logic        map1_read;
  logic [15:0] map0_data;
  logic [15:0] map1_data;
  logic        map0_ready;
  logic        map1_ready;

  assign host_map_go = accept && is_map;

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      map0_en <= 1'b0;
      map0_we <= 1'b0;
      map0_addr <= '0;
      map0_wdata <= '0;
      map1_en <= 1'b0;
      map1_we <= 1'b0;
      map1_addr <= '0;
      map1_wdata <= '0;
    end else begin
      map0_en <= bank ? host_map_go : walk_map_req;
      map1_en <= bank ? walk_map_req : host_map_go;
      map0_we <= bank & host_map_go & access_we;
      map1_we <= ~bank & host_map_go & access_we;
      if (bank && host_map_go) begin
        map0_addr <= access_addr[7:0];
        map0_wdata <= access_wdata[15:0];
      end else if (!bank && walk_map_req) begin
        map0_addr <= walk_map_addr;
      end
      if (!bank && host_map_go) begin
        map1_addr <= access_addr[7:0];
        map1_wdata <= access_wdata[15:0];
      end else if (bank && walk_map_req) begin
        map1_addr <= walk_map_addr;
      end
    end
  end

  // Read registers at the macro pins
  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      map0_read <= 1'b0;
      map1_read <= 1'b0;
      map0_data <= '0;
      map1_data <= '0;
      map0_ready <= 1'b0;
      map1_ready <= 1'b0;
    end else begin
      map0_read <= map0_en & ~map0_we;
      map1_read <= map1_en & ~map1_we;
      map0_ready <= map0_read;
      map1_ready <= map1_read;
      if (map0_read) begin
        map0_data <= map0_rdata;
      end
      if (map1_read) begin
        map1_data <= map1_rdata;
      end
    end
  end

  assign walk_map_done = bank ? map1_ready : map0_ready;
  assign walk_map_data = bank ? map1_data : map0_data;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  logic [31:0] snapshot;
  logic [31:0] staged_low;
  logic        user_high;
  logic        user_direct;

  assign user_high = access_addr[0];
  assign user_direct = (user_high && !access_we) || (!user_high && access_we);
  assign user_req = (state == ACCESS_USER) && access_req && !gather_busy && !user_direct;
  assign user_we = access_we;
  assign user_addr = access_addr[6:1];
  assign user_wdata = {access_wdata, staged_low};

  always_comb begin
    finish = 1'b0;
    finish_rdata = '0;
    case (state)
      ACCESS_IDLE: begin
        finish = accept && !is_map && !is_user;
        finish_rdata = access_we ? 32'd0 : register_rdata;
      end
      ACCESS_MAP: begin
        finish = map_pipe[2];
        finish_rdata = access_we ? 32'd0 : {16'd0, map_target ? map1_data : map0_data};
      end
      ACCESS_USER: begin
        finish = access_req && !gather_busy && (user_direct || (user_grant && access_we));
        finish_rdata = (user_high && !access_we) ? snapshot : 32'd0;
      end
      ACCESS_USER_READ: begin
        finish = user_done;
        finish_rdata = user_rdata[31:0];
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      live <= 1'b0;
      map_pipe <= '0;
      map_target <= 1'b0;
      snapshot <= '0;
      staged_low <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      map_pipe <= {map_pipe[1:0], host_map_go};
      access_done <= finish && access_req && (live || accept);

      // An access abandoned by the port loses its acknowledge.
      if (accept) begin
        live <= 1'b1;
      end else if (!access_req) begin
        live <= 1'b0;
      end

      if (finish) begin
        access_rdata <= finish_rdata;
      end

      case (state)
        ACCESS_IDLE: begin
          if (accept && is_map) begin
            map_target <= ~bank;
            state <= ACCESS_MAP;
          end else if (accept && is_user) begin
            state <= ACCESS_USER;
          end else if (accept) begin
            state <= ACCESS_DONE;
          end
        end
        ACCESS_MAP: begin
          if (map_pipe[2]) begin
            state <= ACCESS_DONE;
          end
        end
        ACCESS_USER: begin
          if (!access_req) begin
            state <= ACCESS_IDLE;
          end else if (finish) begin
            if (!user_high && access_we) begin
              staged_low <= access_wdata;
            end
            state <= ACCESS_DONE;
          end else if (user_grant && !access_we) begin
            state <= ACCESS_USER_READ;
          end
        end
        ACCESS_USER_READ: begin
          if (user_done) begin
            snapshot <= user_rdata[63:32];
            state <= ACCESS_DONE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // A register changes only with a host access (requested or under way), a
  // map read or write in its pipeline, a walker's map request, an armed bank
  // swap or an error event. Without any of these the file gets no clock; the
  // sticky error bits take every event through the error_set term.
  assign regs_busy = access_req | (state != ACCESS_IDLE) | live | access_done | (|map_pipe)
                     | walk_map_req | map0_en | map1_en | map0_we | map1_we
                     | map0_read | map1_read | map0_ready | map1_ready
                     | swap_armed | (|error_set);

  clock_gate u_gate (
    .clk     (clk),
    .enable  (regs_busy),
    .scan_en (scan_en),
    .gclk    (regs_clk)
  );

endmodule
