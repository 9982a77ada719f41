// -----------------------------------------------------------------------------
// top_pilot_r16.sv    Release 1.6's pilot engine (commit 1ccac6d), for comparison
// -----------------------------------------------------------------------------

module top_pilot_r16 (
  input  logic         clk,
  input  logic         rst_n,

  // Slope pass
  input  logic         pass_start,
  input  logic [15:0]  loop_gain,
  output logic         pass_done,

  // Tile users, in tile order
  input  logic         reserve,
  input  logic [5:0]   tile_user,

  // Returned words
  input  logic         ret_valid,
  input  logic [127:0] ret_data,
  input  logic [3:0]   position,

  // User table
  output logic         engine_req,
  output logic         engine_we,
  output logic [5:0]   engine_addr,
  output logic [63:0]  engine_wdata,
  input  logic         engine_done,
  input  logic [63:0]  rdata
);

  localparam int USERS = 64;

  // ---------------------------------------------------------------------------
  // Slope pass: a read every other cycle, the writes in between
  // ---------------------------------------------------------------------------

  logic        pass_active;
  logic        pass_phase;
  logic [6:0]  pass_index;
  logic [15:0] gain;
  logic        pass_read;
  logic [5:0]  read_user [3];

  logic               a_valid;
  logic [5:0]         a_user;
  logic [15:0]        a_slope;
  logic signed [23:0] a_sum_q;
  logic [23:0]        a_magnitude;
  logic               a_zero;
  logic [23:0]        abs_i;
  logic [23:0]        abs_q;

  logic               b_valid;
  logic [5:0]         b_user;
  logic [15:0]        b_slope;
  logic               b_zero;
  logic signed [15:0] b_scaled_q;
  logic [4:0]         magnitude_bits;
  logic [3:0]         norm_shift;
  logic signed [23:0] shifted_q;

  logic               c_valid;
  logic [5:0]         c_user;
  logic [15:0]        c_slope;
  logic               c_zero;

  logic signed [32:0] product_1;

  logic               d_valid;
  logic [5:0]         d_user;
  logic [15:0]        d_slope;
  logic signed [16:0] slope_sum;

  assign pass_read = pass_active && !pass_phase && (pass_index != 7'(USERS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_phase <= 1'b0;
      pass_index <= '0;
      gain <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= d_valid && (d_user == 6'(USERS - 1));
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_phase <= 1'b0;
        pass_index <= '0;
        gain <= loop_gain;
      end else if (pass_active) begin
        pass_phase <= ~pass_phase;
        if (pass_read) begin
          pass_index <= pass_index + 7'd1;
        end
        if (d_valid && d_user == 6'(USERS - 1)) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // Stage A: magnitude
  assign abs_i = rdata[47] ? 24'(-$signed(rdata[47:24])) : rdata[47:24];
  assign abs_q = rdata[23] ? 24'(-$signed(rdata[23:0])) : rdata[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_user <= '0;
      a_slope <= '0;
      a_sum_q <= '0;
      a_magnitude <= '0;
      a_zero <= 1'b0;
    end else begin
      a_valid <= engine_done && pass_active;
      if (engine_done && pass_active) begin
        a_user <= read_user[2];
        a_slope <= rdata[63:48];
        a_sum_q <= rdata[23:0];
        a_magnitude <= (abs_i > abs_q) ? abs_i : abs_q;
        a_zero <= (rdata[47:0] == 48'd0);
      end
    end
  end

  // Stage B: normalise the Q sum to 16 bits
  always_comb begin
    magnitude_bits = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (a_magnitude[i]) begin
        magnitude_bits = 5'(i + 1);
      end
    end
    norm_shift = (magnitude_bits > 5'd15) ? 4'(magnitude_bits - 5'd15) : 4'd0;
  end

  assign shifted_q = a_sum_q >>> norm_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_user <= '0;
      b_slope <= '0;
      b_zero <= 1'b0;
      b_scaled_q <= '0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_user <= a_user;
        b_slope <= a_slope;
        b_zero <= a_zero;
        b_scaled_q <= 16'(shifted_q);
      end
    end
  end

  // Stage C: loop gain, in the first product register below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_user <= '0;
      c_slope <= '0;
      c_zero <= 1'b0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        c_user <= b_user;
        c_slope <= b_slope;
        c_zero <= b_zero;
      end
    end
  end

  // Stage D: new slope, saturated
  assign slope_sum = $signed({c_slope[15], c_slope}) + 17'(product_1 >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_user <= '0;
      d_slope <= '0;
    end else begin
      d_valid <= c_valid;
      if (c_valid) begin
        d_user <= c_user;
        if (c_zero) begin
          d_slope <= c_slope;
        end else if (slope_sum > 17'sd32767) begin
          d_slope <= 16'h7fff;
        end else if (slope_sum < -17'sd32768) begin
          d_slope <= 16'h8000;
        end else begin
          d_slope <= slope_sum[15:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile users
  // ---------------------------------------------------------------------------

  logic [5:0] user_fifo [4];
  logic [1:0] user_head;
  logic [1:0] user_tail;
  logic       user_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        user_fifo[i] <= '0;
      end
      user_head <= '0;
      user_tail <= '0;
    end else begin
      if (reserve) begin
        user_fifo[user_tail] <= tile_user;
        user_tail <= user_tail + 2'd1;
      end
      if (user_pop) begin
        user_head <= user_head + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Corner pilots: positions 0 and 3 of symbol 0, 8 and 11 of symbol 2
  // ---------------------------------------------------------------------------

  logic [127:0] pilot_first;
  logic [127:0] pilot_third;
  logic [127:0] pilot_pair;
  logic         term_active;
  logic         term_late;
  logic [1:0]   term_index;
  logic [31:0]  term_x;
  logic [31:0]  term_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_first <= '0;
      pilot_third <= '0;
      pilot_pair <= '0;
      term_active <= 1'b0;
      term_late <= 1'b0;
      term_index <= '0;
    end else begin
      if (ret_valid && position == 4'd0) begin
        pilot_first <= ret_data;
      end
      if (ret_valid && position == 4'd8) begin
        pilot_third <= ret_data;
      end
      if (ret_valid && (position == 4'd3 || position == 4'd11)) begin
        pilot_pair <= ret_data;
        term_active <= 1'b1;
        term_late <= (position == 4'd11);
        term_index <= '0;
      end else if (term_active) begin
        term_index <= term_index + 2'd1;
        if (term_index == 2'd3) begin
          term_active <= 1'b0;
        end
      end
    end
  end

  // One antenna a cycle
  assign term_x = term_late ? pilot_third[32 * term_index +: 32] : pilot_first[32 * term_index +: 32];
  assign term_y = pilot_pair[32 * term_index +: 32];

  // ---------------------------------------------------------------------------
  // Conjugate products with three multipliers, rounded per antenna, then summed
  // ---------------------------------------------------------------------------

  // conj(x) y = (k1 + k3) + j (k1 + k2), with k1 = yr (xr - xi), k2 = xr (yi - yr)
  // and k3 = xi (yr + yi). The slope pass borrows the first multiplier.
  logic               p_valid;
  logic               p_first;
  logic               p_last;
  logic signed [15:0] p_real_y;
  logic signed [15:0] p_real_x;
  logic signed [15:0] p_imag_x;
  logic signed [16:0] p_diff_x;
  logic signed [16:0] p_diff_y;
  logic signed [16:0] p_sum_y;

  logic               m_valid;
  logic               m_first;
  logic               m_last;
  logic signed [15:0] factor_a;
  logic signed [16:0] factor_b;
  logic signed [32:0] product_2;
  logic signed [32:0] product_3;

  logic               r_valid;
  logic               r_first;
  logic               r_last;
  logic signed [16:0] r_real;
  logic signed [16:0] r_imag;
  logic signed [33:0] round_real;
  logic signed [33:0] round_imag;

  logic               sum_done;
  logic signed [19:0] sum_real;
  logic signed [19:0] sum_imag;

  // Pre-adders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_first <= 1'b0;
      p_last <= 1'b0;
      p_real_y <= '0;
      p_real_x <= '0;
      p_imag_x <= '0;
      p_diff_x <= '0;
      p_diff_y <= '0;
      p_sum_y <= '0;
    end else begin
      p_valid <= term_active;
      p_first <= term_active && !term_late && term_index == 2'd0;
      p_last <= term_active && term_late && term_index == 2'd3;
      if (term_active) begin
        p_real_y <= term_y[31:16];
        p_real_x <= term_x[31:16];
        p_imag_x <= term_x[15:0];
        p_diff_x <= $signed(term_x[31:16]) - $signed(term_x[15:0]);
        p_diff_y <= $signed(term_y[15:0]) - $signed(term_y[31:16]);
        p_sum_y <= $signed(term_y[31:16]) + $signed(term_y[15:0]);
      end
    end
  end

  assign factor_a = pass_active ? b_scaled_q : p_real_y;
  assign factor_b = pass_active ? $signed({1'b0, gain}) : p_diff_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_first <= 1'b0;
      m_last <= 1'b0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
    end else begin
      m_valid <= p_valid;
      m_first <= p_first;
      m_last <= p_last;
      if (p_valid || b_valid) begin
        product_1 <= factor_a * factor_b;
      end
      if (p_valid) begin
        product_2 <= p_real_x * p_diff_y;
        product_3 <= p_imag_x * p_sum_y;
      end
    end
  end

  assign round_real = 34'(product_1) + 34'(product_3) + 34'sd32768;
  assign round_imag = 34'(product_1) + 34'(product_2) + 34'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_first <= 1'b0;
      r_last <= 1'b0;
      r_real <= '0;
      r_imag <= '0;
    end else begin
      r_valid <= m_valid;
      r_first <= m_first;
      r_last <= m_last;
      if (m_valid) begin
        r_real <= 17'(round_real >>> 16);
        r_imag <= 17'(round_imag >>> 16);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_real <= '0;
      sum_imag <= '0;
    end else begin
      sum_done <= r_last;
      if (r_valid && r_first) begin
        sum_real <= 20'(r_real);
        sum_imag <= 20'(r_imag);
      end else if (r_valid) begin
        sum_real <= sum_real + 20'(r_real);
        sum_imag <= sum_imag + 20'(r_imag);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-modify-write of the user's pilot sums
  // ---------------------------------------------------------------------------

  // The read is issued with the last product so that its data meets the sum.
  logic               rmw_read;
  logic               rmw_write;
  logic [63:0]        rmw_entry;
  logic signed [24:0] new_sum_i;
  logic signed [24:0] new_sum_q;
  logic [23:0]        sat_sum_i;
  logic [23:0]        sat_sum_q;

  assign rmw_read = p_last;
  assign new_sum_i = $signed({rdata[47], rdata[47:24]}) + 25'(sum_real);
  assign new_sum_q = $signed({rdata[23], rdata[23:0]}) + 25'(sum_imag);

  always_comb begin
    if (new_sum_i > 25'sd8388607) begin
      sat_sum_i = 24'h7fffff;
    end else if (new_sum_i < -25'sd8388608) begin
      sat_sum_i = 24'h800000;
    end else begin
      sat_sum_i = new_sum_i[23:0];
    end
    if (new_sum_q > 25'sd8388607) begin
      sat_sum_q = 24'h7fffff;
    end else if (new_sum_q < -25'sd8388608) begin
      sat_sum_q = 24'h800000;
    end else begin
      sat_sum_q = new_sum_q[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_write <= 1'b0;
      rmw_entry <= '0;
    end else begin
      rmw_write <= sum_done;
      if (sum_done) begin
        rmw_entry <= {rdata[63:48], sat_sum_i, sat_sum_q};
      end
    end
  end

  assign user_pop = rmw_write;

  // ---------------------------------------------------------------------------
  // Port requests
  // ---------------------------------------------------------------------------

  // The address of each pass read travels with it to stage A.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_user[i] <= '0;
      end
    end else begin
      read_user[0] <= engine_addr;
      read_user[1] <= read_user[0];
      read_user[2] <= read_user[1];
    end
  end

  always_comb begin
    engine_req = 1'b0;
    engine_we = 1'b0;
    engine_addr = pass_index[5:0];
    engine_wdata = {d_slope, 48'd0};
    if (pass_read) begin
      engine_req = 1'b1;
    end else if (d_valid) begin
      engine_req = 1'b1;
      engine_we = 1'b1;
      engine_addr = d_user;
    end else if (rmw_read) begin
      engine_req = 1'b1;
      engine_addr = user_fifo[user_head];
    end else if (rmw_write) begin
      engine_req = 1'b1;
      engine_we = 1'b1;
      engine_addr = user_fifo[user_head];
      engine_wdata = rmw_entry;
    end
  end

endmodule
