// -----------------------------------------------------------------------------
// demod_top.sv    Uplink tile demodulator, top level
// -----------------------------------------------------------------------------

module demod_top (
  input  logic         clk,
  input  logic         rst_n,

  // Samples
  input  logic [31:0]  smp0_data,
  input  logic [31:0]  smp1_data,
  input  logic [31:0]  smp2_data,
  input  logic [31:0]  smp3_data,
  input  logic         smp0_valid,
  input  logic         smp1_valid,
  input  logic         smp2_valid,
  input  logic         smp3_valid,
  input  logic         smp_sym,

  // Tiles
  output logic [127:0] tile_data,
  output logic [15:0]  tile_tag,
  output logic         tile_valid,
  input  logic         tile_ready,

  // Register port
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;
  logic ack_rst_n;

  top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .ack_rst_n  (ack_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic        req_level;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] held_rdata;
  logic        access_req;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  top_regport_rclk u_regport_rclk (
    .rclk       (rclk),
    .rst_n      (reg_rst_n),
    .ack_rst_n  (ack_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ack_level  (ack_level),
    .held_rdata (held_rdata),
    .req_level  (req_level),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata)
  );

  top_regport_clk u_regport_clk (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_level    (req_level),
    .req_we       (req_we),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack_level    (ack_level),
    .held_rdata   (held_rdata),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // ---------------------------------------------------------------------------
  // Sample delay
  // ---------------------------------------------------------------------------

  logic         strobe;
  logic         strobe_pending;
  logic [127:0] ant_data;
  logic [3:0]   ant_valid;
  logic         ant_sym;

  top_sample_delay u_sample_delay (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_data       ({smp3_data, smp2_data, smp1_data, smp0_data}),
    .smp_valid      ({smp3_valid, smp2_valid, smp1_valid, smp0_valid}),
    .smp_sym        (smp_sym),
    .strobe         (strobe),
    .strobe_pending (strobe_pending),
    .ant_data       (ant_data),
    .ant_valid      (ant_valid),
    .ant_sym        (ant_sym)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic        enable;
  logic [8:0]  frame_nt;
  logic [5:0]  frame_nz;
  logic [15:0] loop_gain;
  logic        zone_active;
  logic        gather_busy;
  logic [3:0]  ant_idle;
  logic [7:0]  slots_gathered;
  logic [5:0]  symbol_index;
  logic [7:0]  frame_count;
  logic [12:0] fft_cycles;
  logic        fft_late;
  logic        tile_stall;
  logic [3:0]  round_trip;
  logic        event_slot_dropped;
  logic        event_overrun;
  logic        event_short;
  logic        event_extra;
  logic        event_missing;
  logic        event_extra_strobe;
  logic        event_clash;
  logic        walk_map_req;
  logic [7:0]  walk_map_addr;
  logic        walk_map_done;
  logic [15:0] walk_map_data;
  logic        map0_en;
  logic        map0_we;
  logic [7:0]  map0_addr;
  logic [15:0] map0_wdata;
  logic [15:0] map0_rdata;
  logic        map1_en;
  logic        map1_we;
  logic [7:0]  map1_addr;
  logic [15:0] map1_wdata;
  logic [15:0] map1_rdata;
  logic        host_user_req;
  logic        host_user_we;
  logic [5:0]  host_user_addr;
  logic [63:0] host_user_wdata;
  logic        host_user_grant;
  logic        host_user_done;
  logic [63:0] user_rdata;

  top_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_req         (access_req),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .enable             (enable),
    .frame_nt           (frame_nt),
    .frame_nz           (frame_nz),
    .loop_gain          (loop_gain),
    .zone_active        (zone_active),
    .gather_busy        (gather_busy),
    .ant_idle           (ant_idle),
    .slots_gathered     (slots_gathered),
    .symbol_index       (symbol_index),
    .frame_count        (frame_count),
    .fft_cycles         (fft_cycles),
    .round_trip         (round_trip),
    .event_slot_dropped (event_slot_dropped),
    .event_overrun      (event_overrun),
    .event_short        (event_short),
    .event_extra        (event_extra),
    .event_missing      (event_missing),
    .event_extra_strobe (event_extra_strobe),
    .event_clash        (event_clash),
    .event_fft_late     (fft_late),
    .event_tile_stall   (tile_stall),
    .walk_map_req       (walk_map_req),
    .walk_map_addr      (walk_map_addr),
    .walk_map_done      (walk_map_done),
    .walk_map_data      (walk_map_data),
    .map0_en            (map0_en),
    .map0_we            (map0_we),
    .map0_addr          (map0_addr),
    .map0_wdata         (map0_wdata),
    .map0_rdata         (map0_rdata),
    .map1_en            (map1_en),
    .map1_we            (map1_we),
    .map1_addr          (map1_addr),
    .map1_wdata         (map1_wdata),
    .map1_rdata         (map1_rdata),
    .user_req           (host_user_req),
    .user_we            (host_user_we),
    .user_addr          (host_user_addr),
    .user_wdata         (host_user_wdata),
    .user_grant         (host_user_grant),
    .user_done          (host_user_done),
    .user_rdata         (user_rdata)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [15:0] ctl_full;
  logic [15:0] ctl_ready;
  logic [15:0] ctl_bad;
  logic [63:0] ctl_exp;
  logic [3:0]  ctl_idle;
  logic [3:0]  ctl_err_short;
  logic [3:0]  ctl_err_extra;
  logic [3:0]  ctl_err_clash;
  logic [1:0]  ctl_buf;
  logic [3:0]  ctl_release;
  logic        pass_done;
  logic        walk_done;
  logic        queue_busy;
  logic        slot_start;
  logic        pass_start;
  logic        walk_start;
  logic [5:0]  slot_buffers;
  logic [3:0]  slot_exp;
  logic [4:0]  slot_number;
  logic [8:0]  tiles_per_slot;
  logic        time_ok;
  logic        root_enable;
  logic        datapath_enable;
  logic [15:0] full_seen;
  logic [15:0] ready_seen;

  top_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .strobe             (strobe),
    .strobe_pending     (strobe_pending),
    .enable             (enable),
    .frame_nt           (frame_nt),
    .frame_nz           (frame_nz),
    .ctl_full           (ctl_full),
    .ctl_ready          (ctl_ready),
    .ctl_bad            (ctl_bad),
    .ctl_exp            (ctl_exp),
    .ctl_idle           (ctl_idle),
    .ctl_err_short      (ctl_err_short),
    .ctl_err_extra      (ctl_err_extra),
    .ctl_err_clash      (ctl_err_clash),
    .ctl_buf            (ctl_buf),
    .ctl_release        (ctl_release),
    .pass_done          (pass_done),
    .walk_done          (walk_done),
    .queue_busy         (queue_busy),
    .slot_start         (slot_start),
    .pass_start         (pass_start),
    .walk_start         (walk_start),
    .slot_buffers       (slot_buffers),
    .slot_exp           (slot_exp),
    .slot_number        (slot_number),
    .tiles_per_slot     (tiles_per_slot),
    .time_ok            (time_ok),
    .root_enable        (root_enable),
    .datapath_enable    (datapath_enable),
    .zone_active        (zone_active),
    .gather_busy        (gather_busy),
    .ant_idle           (ant_idle),
    .slots_gathered     (slots_gathered),
    .symbol_index       (symbol_index),
    .frame_count        (frame_count),
    .full_seen          (full_seen),
    .ready_seen         (ready_seen),
    .event_slot_dropped (event_slot_dropped),
    .event_missing      (event_missing),
    .event_extra_strobe (event_extra_strobe),
    .event_short        (event_short),
    .event_extra        (event_extra),
    .event_clash        (event_clash)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic       datapath_clk;
  logic [3:0] ant_clk;

  clock_gate u_gate_datapath (
    .clk     (clk),
    .enable  (datapath_enable),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  clock_gate u_root_gate0 (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (ant_clk[0])
  );

  clock_gate u_root_gate1 (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (ant_clk[1])
  );

  clock_gate u_root_gate2 (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (ant_clk[2])
  );

  clock_gate u_root_gate3 (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (ant_clk[3])
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic        users_en;
  logic        users_we;
  logic [5:0]  users_addr;
  logic [63:0] users_wdata;
  logic [63:0] users_rdata;

  sram_1p_256x16 u_map0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (map0_en),
    .we        (map0_we),
    .addr      (map0_addr),
    .wdata     (map0_wdata),
    .rdata     (map0_rdata)
  );

  sram_1p_256x16 u_map1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (map1_en),
    .we        (map1_we),
    .addr      (map1_addr),
    .wdata     (map1_wdata),
    .rdata     (map1_rdata)
  );

  sram_1p_64x64 u_users (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (users_en),
    .we        (users_we),
    .addr      (users_addr),
    .wdata     (users_wdata),
    .rdata     (users_rdata)
  );

  // ---------------------------------------------------------------------------
  // User-table port
  // ---------------------------------------------------------------------------

  logic        engine_req;
  logic        engine_we;
  logic [5:0]  engine_addr;
  logic [63:0] engine_wdata;
  logic        engine_done;
  logic        walk_user_req;
  logic [5:0]  walk_user_addr;
  logic        walk_user_grant;
  logic        walk_user_done;

  top_user_port u_user_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .engine_req   (engine_req),
    .engine_we    (engine_we),
    .engine_addr  (engine_addr),
    .engine_wdata (engine_wdata),
    .engine_done  (engine_done),
    .walk_req     (walk_user_req),
    .walk_addr    (walk_user_addr),
    .walk_grant   (walk_user_grant),
    .walk_done    (walk_user_done),
    .host_req     (host_user_req),
    .host_we      (host_user_we),
    .host_addr    (host_user_addr),
    .host_wdata   (host_user_wdata),
    .host_grant   (host_user_grant),
    .host_done    (host_user_done),
    .rdata        (user_rdata),
    .mem_en       (users_en),
    .mem_we       (users_we),
    .mem_addr     (users_addr),
    .mem_wdata    (users_wdata),
    .mem_rdata    (users_rdata)
  );

  // ---------------------------------------------------------------------------
  // Walker, phasor and gather registers
  // ---------------------------------------------------------------------------

  logic         credit_ok;
  logic         reserve;
  logic [5:0]   tile_user;
  logic         walk_valid;
  logic [1:0]   walk_buf;
  logic [9:0]   walk_bin;
  logic [15:0]  walk_slope;
  logic         phasor_valid;
  logic [1:0]   phasor_buf;
  logic [9:0]   phasor_bin;
  logic [31:0]  phasor;
  logic         gth_req;
  logic [1:0]   gth_buf;
  logic [9:0]   gth_bin;
  logic [31:0]  gth_phasor;
  logic [3:0]   gth_exp;
  logic [127:0] gth_data;
  logic [3:0]   gth_valid;
  logic         ret_valid;
  logic [127:0] ret_data;

  top_walker u_walker (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .walk_start     (walk_start),
    .tiles_per_slot (tiles_per_slot),
    .slot_buffers   (slot_buffers),
    .time_ok        (time_ok),
    .credit_ok      (credit_ok),
    .walk_done      (walk_done),
    .event_overrun  (event_overrun),
    .map_req        (walk_map_req),
    .map_addr       (walk_map_addr),
    .map_done       (walk_map_done),
    .map_data       (walk_map_data),
    .user_req       (walk_user_req),
    .user_addr      (walk_user_addr),
    .user_grant     (walk_user_grant),
    .user_done      (walk_user_done),
    .user_rdata     (user_rdata),
    .reserve        (reserve),
    .tile_user      (tile_user),
    .req_valid      (walk_valid),
    .req_buf        (walk_buf),
    .req_bin        (walk_bin),
    .req_slope      (walk_slope)
  );

  top_phasor u_phasor (
    .clk        (datapath_clk),
    .rst_n      (core_rst_n),
    .in_valid   (walk_valid),
    .in_buf     (walk_buf),
    .in_bin     (walk_bin),
    .in_slope   (walk_slope),
    .out_valid  (phasor_valid),
    .out_buf    (phasor_buf),
    .out_bin    (phasor_bin),
    .out_phasor (phasor)
  );

  top_gather_io u_gather_io (
    .clk        (datapath_clk),
    .rst_n      (core_rst_n),
    .in_valid   (phasor_valid),
    .in_buf     (phasor_buf),
    .in_bin     (phasor_bin),
    .in_phasor  (phasor),
    .slot_exp   (slot_exp),
    .gth_req    (gth_req),
    .gth_buf    (gth_buf),
    .gth_bin    (gth_bin),
    .gth_phasor (gth_phasor),
    .gth_exp    (gth_exp),
    .gth_data   (gth_data),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data)
  );

  // ---------------------------------------------------------------------------
  // Tile assembly, pilots and output queue
  // ---------------------------------------------------------------------------

  logic [3:0]   position;
  logic         write_valid;
  logic [143:0] write_entry;

  top_assembler u_assembler (
    .clk         (datapath_clk),
    .rst_n       (core_rst_n),
    .slot_start  (slot_start),
    .slot_exp    (slot_exp),
    .slot_number (slot_number),
    .frame_count (frame_count),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .position    (position),
    .write_valid (write_valid),
    .write_entry (write_entry)
  );

  top_pilot u_pilot (
    .clk          (datapath_clk),
    .rst_n        (core_rst_n),
    .pass_start   (pass_start),
    .loop_gain    (loop_gain),
    .pass_done    (pass_done),
    .reserve      (reserve),
    .tile_user    (tile_user),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .position     (position),
    .engine_req   (engine_req),
    .engine_we    (engine_we),
    .engine_addr  (engine_addr),
    .engine_wdata (engine_wdata),
    .engine_done  (engine_done),
    .rdata        (user_rdata)
  );

  top_out_queue u_out_queue (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_entry  (write_entry),
    .reserve      (reserve),
    .credit_ok    (credit_ok),
    .busy         (queue_busy),
    .tile_valid   (tile_valid),
    .tile_data    (tile_data),
    .tile_tag     (tile_tag),
    .tile_ready   (tile_ready),
    .tile_stall   (tile_stall)
  );

  top_measure u_measure (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .full_seen    (full_seen),
    .ready_seen   (ready_seen),
    .slot_start   (slot_start),
    .issue_valid  (phasor_valid),
    .return_valid (gth_valid),
    .fft_cycles   (fft_cycles),
    .fft_late     (fft_late),
    .round_trip   (round_trip)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  demod_ant u_ant0 (
    .clk           (ant_clk[0]),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .smp_data      (ant_data[31:0]),
    .smp_valid     (ant_valid[0]),
    .smp_sym       (ant_sym),
    .gth_req       (gth_req),
    .gth_buf       (gth_buf),
    .gth_bin       (gth_bin),
    .gth_phasor    (gth_phasor),
    .gth_exp       (gth_exp),
    .gth_data      (gth_data[31:0]),
    .gth_valid     (gth_valid[0]),
    .ctl_buf       (ctl_buf),
    .ctl_release   (ctl_release),
    .ctl_full      (ctl_full[3:0]),
    .ctl_ready     (ctl_ready[3:0]),
    .ctl_bad       (ctl_bad[3:0]),
    .ctl_exp       (ctl_exp[15:0]),
    .ctl_idle      (ctl_idle[0]),
    .ctl_err_short (ctl_err_short[0]),
    .ctl_err_extra (ctl_err_extra[0]),
    .ctl_err_clash (ctl_err_clash[0])
  );

  demod_ant u_ant1 (
    .clk           (ant_clk[1]),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .smp_data      (ant_data[63:32]),
    .smp_valid     (ant_valid[1]),
    .smp_sym       (ant_sym),
    .gth_req       (gth_req),
    .gth_buf       (gth_buf),
    .gth_bin       (gth_bin),
    .gth_phasor    (gth_phasor),
    .gth_exp       (gth_exp),
    .gth_data      (gth_data[63:32]),
    .gth_valid     (gth_valid[1]),
    .ctl_buf       (ctl_buf),
    .ctl_release   (ctl_release),
    .ctl_full      (ctl_full[7:4]),
    .ctl_ready     (ctl_ready[7:4]),
    .ctl_bad       (ctl_bad[7:4]),
    .ctl_exp       (ctl_exp[31:16]),
    .ctl_idle      (ctl_idle[1]),
    .ctl_err_short (ctl_err_short[1]),
    .ctl_err_extra (ctl_err_extra[1]),
    .ctl_err_clash (ctl_err_clash[1])
  );

  demod_ant u_ant2 (
    .clk           (ant_clk[2]),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .smp_data      (ant_data[95:64]),
    .smp_valid     (ant_valid[2]),
    .smp_sym       (ant_sym),
    .gth_req       (gth_req),
    .gth_buf       (gth_buf),
    .gth_bin       (gth_bin),
    .gth_phasor    (gth_phasor),
    .gth_exp       (gth_exp),
    .gth_data      (gth_data[95:64]),
    .gth_valid     (gth_valid[2]),
    .ctl_buf       (ctl_buf),
    .ctl_release   (ctl_release),
    .ctl_full      (ctl_full[11:8]),
    .ctl_ready     (ctl_ready[11:8]),
    .ctl_bad       (ctl_bad[11:8]),
    .ctl_exp       (ctl_exp[47:32]),
    .ctl_idle      (ctl_idle[2]),
    .ctl_err_short (ctl_err_short[2]),
    .ctl_err_extra (ctl_err_extra[2]),
    .ctl_err_clash (ctl_err_clash[2])
  );

  demod_ant u_ant3 (
    .clk           (ant_clk[3]),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .smp_data      (ant_data[127:96]),
    .smp_valid     (ant_valid[3]),
    .smp_sym       (ant_sym),
    .gth_req       (gth_req),
    .gth_buf       (gth_buf),
    .gth_bin       (gth_bin),
    .gth_phasor    (gth_phasor),
    .gth_exp       (gth_exp),
    .gth_data      (gth_data[127:96]),
    .gth_valid     (gth_valid[3]),
    .ctl_buf       (ctl_buf),
    .ctl_release   (ctl_release),
    .ctl_full      (ctl_full[15:12]),
    .ctl_ready     (ctl_ready[15:12]),
    .ctl_bad       (ctl_bad[15:12]),
    .ctl_exp       (ctl_exp[63:48]),
    .ctl_idle      (ctl_idle[3]),
    .ctl_err_short (ctl_err_short[3]),
    .ctl_err_extra (ctl_err_extra[3]),
    .ctl_err_clash (ctl_err_clash[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[20:16] = 5'd0;

endmodule
