// -----------------------------------------------------------------------------
// top_sequencer.sv    Zone, symbol and slot sequencing with deadlines
// -----------------------------------------------------------------------------

module top_sequencer #(
  parameter int TILE_SPAN = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Strobe and configuration
  input  logic        strobe,
  input  logic        strobe_pending,
  input  logic        enable,
  input  logic [8:0]  frame_nt,
  input  logic [5:0]  frame_nz,

  // Partition states, four bits an antenna
  input  logic [15:0] ctl_full,
  input  logic [15:0] ctl_ready,
  input  logic [15:0] ctl_bad,
  input  logic [63:0] ctl_exp,
  input  logic [3:0]  ctl_idle,
  input  logic [3:0]  ctl_err_short,
  input  logic [3:0]  ctl_err_extra,
  input  logic [3:0]  ctl_err_clash,
  output logic [1:0]  ctl_buf,
  output logic [3:0]  ctl_release,

  // Gather control
  input  logic        pass_done,
  input  logic        walk_done,
  input  logic        queue_busy,
  output logic        slot_start,
  output logic        pass_start,
  output logic        walk_start,
  output logic [5:0]  slot_buffers,
  output logic [3:0]  slot_exp,
  output logic [4:0]  slot_number,
  output logic [8:0]  tiles_per_slot,
  output logic        time_ok,

  // Clock enables
  output logic        root_enable,
  output logic        datapath_enable,

  // Status
  output logic        zone_active,
  output logic        gather_busy,
  output logic [3:0]  ant_idle,
  output logic [7:0]  slots_gathered,
  output logic [5:0]  symbol_index,
  output logic [7:0]  frame_count,
  output logic [15:0] full_seen,
  output logic [15:0] ready_seen,

  // Error events
  output logic        event_slot_dropped,
  output logic        event_missing,
  output logic        event_extra_strobe,
  output logic        event_short,
  output logic        event_extra,
  output logic        event_clash
);

  localparam logic [13:0] MISSING_LIMIT   = 14'd16199;
  localparam logic [13:0] MISSING_REBASE  = 14'd5400;
  localparam logic [14:0] DEADLINE_NEXT   = 15'd10600;
  localparam logic [14:0] DEADLINE_DUE    = 15'd21400;
  localparam logic [14:0] DEADLINE_LATE   = 15'd16000;
  localparam logic [5:0]  GUARD_CYCLES    = 6'd4;
  localparam logic [5:0]  DRAIN_CYCLES    = 6'd32;

  // ---------------------------------------------------------------------------
  // Partition inputs
  // ---------------------------------------------------------------------------

  logic [15:0] ready_q;
  logic [15:0] bad_q;
  logic [63:0] exp_q;
  logic [3:0]  short_q;
  logic [3:0]  extra_q;
  logic [3:0]  clash_q;
  logic        root_enable_q;
  logic        status_busy;
  logic        status_clk;

  // The partitions' control outputs are registers on their gated clocks, so
  // they change only on an edge that the root gates passed, one cycle after
  // root_enable was high (or under reset, when both sides clear). Their
  // copies here are clocked only while that can have happened.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_enable_q <= 1'b1;
    end else begin
      root_enable_q <= root_enable;
    end
  end

  assign status_busy = root_enable | root_enable_q;

  clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_busy),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_seen <= '0;
      ready_q <= '0;
      bad_q <= '0;
      exp_q <= '0;
      ant_idle <= '0;
      short_q <= '0;
      extra_q <= '0;
      clash_q <= '0;
    end else begin
      full_seen <= ctl_full;
      ready_q <= ctl_ready;
      bad_q <= ctl_bad;
      exp_q <= ctl_exp;
      ant_idle <= ctl_idle;
      short_q <= ctl_err_short;
      extra_q <= ctl_err_extra;
      clash_q <= ctl_err_clash;
    end
  end

  assign ready_seen = ready_q;
  assign event_short = |short_q;
  assign event_extra = |extra_q;
  assign event_clash = |clash_q;

  // ---------------------------------------------------------------------------
  // Symbol accounting
  // ---------------------------------------------------------------------------

  logic        accounting;
  logic [1:0]  symbol_mod3;
  logic [4:0]  symbol_slot;
  logic [5:0]  zone_nz;
  logic [13:0] due_timer;
  logic [3:0]  missing;
  logic [14:0] deadline [2];
  logic [4:0]  slots_armed;
  logic [3:0]  settle;
  logic        zone_start;
  logic        zone_close;
  logic        real_symbol;
  logic        missing_symbol;
  logic        next_symbol;
  logic        extra_strobe;
  logic [5:0]  next_index;
  logic [1:0]  next_mod3;
  logic [4:0]  next_slot;
  logic [1:0]  extra_buffer;
  logic [1:0]  symbol_buffer;
  logic [3:0]  owned;
  logic [4:0]  owner_slot [4];

  assign zone_start = strobe && !zone_active && enable;
  assign real_symbol = strobe && zone_active && accounting;
  assign missing_symbol = !strobe && zone_active && accounting && (due_timer == MISSING_LIMIT);
  assign next_symbol = real_symbol || missing_symbol;
  assign extra_strobe = strobe && zone_active && !accounting;
  assign next_index = symbol_index + 6'd1;
  assign next_mod3 = (symbol_mod3 == 2'd2) ? 2'd0 : symbol_mod3 + 2'd1;
  assign next_slot = (symbol_mod3 == 2'd2) ? symbol_slot + 5'd1 : symbol_slot;
  assign extra_buffer = symbol_buffer + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accounting <= 1'b0;
      symbol_index <= '0;
      symbol_mod3 <= '0;
      symbol_slot <= '0;
      zone_nz <= 6'd3;
      tiles_per_slot <= 9'd1;
      due_timer <= '0;
      missing <= '0;
      deadline[0] <= '0;
      deadline[1] <= '0;
      slots_armed <= '0;
      settle <= '0;
      symbol_buffer <= '0;
      owned <= '0;
      for (int b = 0; b < 4; b++) begin
        owner_slot[b] <= '0;
      end
      event_missing <= 1'b0;
      event_extra_strobe <= 1'b0;
    end else begin
      event_missing <= missing_symbol;
      event_extra_strobe <= extra_strobe;

      for (int i = 0; i < 2; i++) begin
        if (deadline[i] != 15'd0) begin
          deadline[i] <= deadline[i] - 15'd1;
        end
      end

      if (settle != 4'hf) begin
        settle <= settle + 4'd1;
      end

      if (zone_active && accounting && !next_symbol) begin
        due_timer <= due_timer + 14'd1;
      end

      // Shadowed configuration, clamped to the supported range
      if (zone_start) begin
        zone_nz <= (frame_nz < 6'd3) ? 6'd3 : frame_nz;
        if (frame_nt == 9'd0) begin
          tiles_per_slot <= 9'd1;
        end else if (frame_nt > 9'd256) begin
          tiles_per_slot <= 9'd256;
        end else begin
          tiles_per_slot <= frame_nt;
        end
        accounting <= 1'b1;
        symbol_index <= '0;
        symbol_mod3 <= '0;
        symbol_slot <= '0;
        due_timer <= '0;
        missing <= '0;
        deadline[0] <= '0;
        deadline[1] <= '0;
        slots_armed <= '0;
        settle <= '0;
        symbol_buffer <= '0;
        owned <= 4'b0001;
        owner_slot[0] <= '0;
      end

      if (next_symbol) begin
        symbol_index <= next_index;
        symbol_mod3 <= next_mod3;
        symbol_slot <= next_slot;
        missing[next_index[1:0]] <= missing_symbol;
        owned[next_index[1:0]] <= 1'b1;
        owner_slot[next_index[1:0]] <= next_slot;
        settle <= '0;
        accounting <= (next_index != zone_nz - 6'd1);
        if (real_symbol) begin
          symbol_buffer <= next_index[1:0];
          due_timer <= '0;
        end else begin
          due_timer <= MISSING_REBASE;
        end

        // The third symbol of a slot arms it with its late deadline.
        if (next_mod3 == 2'd2) begin
          deadline[next_slot[0]] <= real_symbol ? DEADLINE_DUE : DEADLINE_LATE;
          slots_armed <= next_slot + 5'd1;
        end

        // The first symbol of the next slot brings the deadline forward.
        if (next_mod3 == 2'd0 && real_symbol) begin
          deadline[~next_slot[0]] <= DEADLINE_NEXT;
        end
      end

      // Strobes after the zone still capture, into the buffer after the last,
      // which then belongs to no slot.
      if (extra_strobe) begin
        symbol_buffer <= extra_buffer;
        owned[extra_buffer] <= 1'b0;
      end

      if (zone_close) begin
        accounting <= 1'b0;
        symbol_index <= '0;
      end
    end
  end

  // The strobe reaches the partitions two edges after the sequencer sees it,
  // so ctl_buf follows one edge behind the count. A partition then samples
  // each strobe's own buffer even when strobes come in consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_buf <= '0;
    end else begin
      ctl_buf <= symbol_buffer;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot decision
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SLOT_WAIT,
    SLOT_GUARD,
    SLOT_PASS,
    SLOT_WALK,
    SLOT_DRAIN
  } slot_state_t;

  slot_state_t state;
  logic [4:0]  slot_decide;
  logic [1:0]  slot_base;
  logic [5:0]  phase_count;
  logic [3:0]  buffer_ready;
  logic [3:0]  buffer_resolved;
  logic [3:0]  buffer_exp [4];
  logic [1:0]  slot_buffer [3];
  logic [2:0]  symbol_ready;
  logic [2:0]  symbol_resolved;
  logic [3:0]  decided_exp;
  logic [3:0]  release_mask;
  logic [2:0]  symbol_held;
  logic        slot_intact;
  logic        slot_pending;
  logic        slot_expired;
  logic        slot_gather;
  logic        slot_drop;
  logic [2:0]  idle_count;
  logic [14:0] slot_deadline;

  // Buffer states over the four antennas
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_ready[b] = ready_q[b] & ready_q[4 + b] & ready_q[8 + b] & ready_q[12 + b];
      buffer_resolved[b] = ((ready_q[b] | bad_q[b]) & (ready_q[4 + b] | bad_q[4 + b])
                            & (ready_q[8 + b] | bad_q[8 + b]) & (ready_q[12 + b] | bad_q[12 + b]))
                           | missing[b];
      buffer_exp[b] = exp_q[4 * b +: 4];
      for (int a = 1; a < 4; a++) begin
        if (exp_q[16 * a + 4 * b +: 4] > buffer_exp[b]) begin
          buffer_exp[b] = exp_q[16 * a + 4 * b +: 4];
        end
      end
    end
  end

  // The slot's symbols sit in three consecutive buffers. A buffer that a
  // later symbol or an extra strobe has taken no longer holds the slot's
  // symbol, and its release would clear the new capture's levels.
  always_comb begin
    decided_exp = '0;
    release_mask = '0;
    for (int i = 0; i < 3; i++) begin
      slot_buffer[i] = slot_base + 2'(i);
      symbol_ready[i] = buffer_ready[slot_buffer[i]] & ~missing[slot_buffer[i]];
      symbol_resolved[i] = buffer_resolved[slot_buffer[i]];
      symbol_held[i] = owned[slot_buffer[i]] && (owner_slot[slot_buffer[i]] == slot_decide);
      release_mask[slot_buffer[i]] = symbol_held[i];
      if (buffer_exp[slot_buffer[i]] > decided_exp) begin
        decided_exp = buffer_exp[slot_buffer[i]];
      end
    end
  end

  assign slot_deadline = slot_decide[0] ? deadline[1] : deadline[0];
  assign slot_pending = zone_active && (state == SLOT_WAIT) && (slot_decide < slots_armed) && (settle == 4'hf);
  assign slot_expired = (slot_deadline == 15'd0);
  assign slot_intact = &symbol_held;
  assign slot_gather = slot_pending && slot_intact && (&symbol_ready);
  assign slot_drop = slot_pending && !(slot_intact && (&symbol_ready))
                     && (!slot_intact || (&symbol_resolved) || slot_expired);
  assign slot_buffers = {slot_buffer[2], slot_buffer[1], slot_buffer[0]};
  assign slot_number = slot_decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SLOT_WAIT;
      slot_decide <= '0;
      slot_base <= '0;
      phase_count <= '0;
      slot_exp <= '0;
      gather_busy <= 1'b0;
      slots_gathered <= '0;
      ctl_release <= '0;
      slot_start <= 1'b0;
      pass_start <= 1'b0;
      walk_start <= 1'b0;
      event_slot_dropped <= 1'b0;
      time_ok <= 1'b0;
    end else begin
      ctl_release <= '0;
      slot_start <= 1'b0;
      pass_start <= 1'b0;
      walk_start <= 1'b0;
      event_slot_dropped <= slot_drop || (next_symbol && next_index == zone_nz - 6'd1 && next_mod3 != 2'd2);
      // A gather stops starting tiles once a buffer of its slot is taken.
      // The new capture writes no useful sample for 128 samples, so every
      // tile already started reads the slot's own symbol.
      time_ok <= (slot_deadline >= 15'(TILE_SPAN)) && slot_intact;

      case (state)
        SLOT_WAIT: begin
          if (slot_gather) begin
            slot_exp <= decided_exp;
            gather_busy <= 1'b1;
            slot_start <= 1'b1;
            phase_count <= GUARD_CYCLES;
            state <= SLOT_GUARD;
          end else if (slot_drop) begin
            ctl_release <= release_mask;
            slot_decide <= slot_decide + 5'd1;
            slot_base <= slot_base + 2'd3;
          end
        end

        // The guard lets a host access to the user table finish first.
        SLOT_GUARD: begin
          phase_count <= phase_count - 6'd1;
          if (phase_count == 6'd1) begin
            pass_start <= 1'b1;
            state <= SLOT_PASS;
          end
        end
        SLOT_PASS: begin
          if (pass_done) begin
            walk_start <= 1'b1;
            state <= SLOT_WALK;
          end
        end
        SLOT_WALK: begin
          if (walk_done) begin
            phase_count <= DRAIN_CYCLES;
            state <= SLOT_DRAIN;
          end
        end
        default: begin
          phase_count <= phase_count - 6'd1;
          if (phase_count == 6'd1) begin
            ctl_release <= release_mask;
            slot_decide <= slot_decide + 5'd1;
            slot_base <= slot_base + 2'd3;
            slots_gathered <= slots_gathered + 8'd1;
            gather_busy <= 1'b0;
            state <= SLOT_WAIT;
          end
        end
      endcase

      if (zone_start) begin
        slot_decide <= '0;
        slot_base <= '0;
        slots_gathered <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Zone
  // ---------------------------------------------------------------------------

  assign zone_close = zone_active && !accounting && (state == SLOT_WAIT) && (slot_decide == slots_armed)
                      && (idle_count == 3'd7) && !strobe_pending;

  // The gates are open while reset is held, so every gated register also sees
  // clock edges in reset, and close in the first cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_active <= 1'b0;
      root_enable <= 1'b1;
      datapath_enable <= 1'b1;
      frame_count <= '0;
      idle_count <= '0;
    end else begin
      datapath_enable <= zone_active | queue_busy;
      if (&ant_idle) begin
        if (idle_count != 3'd7) begin
          idle_count <= idle_count + 3'd1;
        end
      end else begin
        idle_count <= '0;
      end

      root_enable <= zone_start || (zone_active && !zone_close);
      if (zone_start) begin
        zone_active <= 1'b1;
      end else if (zone_close) begin
        zone_active <= 1'b0;
        frame_count <= frame_count + 8'd1;
      end
    end
  end

endmodule
