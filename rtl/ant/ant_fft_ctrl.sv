// -----------------------------------------------------------------------------
// ant_fft_ctrl.sv    Transform sequencing, addresses and block scaling
// -----------------------------------------------------------------------------

module ant_fft_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  full,
  input  logic [7:0]  first_shifts,
  input  logic        start_event,
  input  logic [1:0]  capture_buffer,
  input  logic        gather_quiet,

  output logic        busy,
  output logic [1:0]  buffer,
  output logic        read,
  output logic [9:0]  read_address,
  output logic [9:0]  twiddle_exponent,
  output logic [1:0]  shift,

  output logic        atom_clear,
  output logic        atom_valid,
  input  logic        word_load,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic [9:0]  write_address,

  output logic        done,
  output logic [3:0]  exponent
);

  localparam int LAST_STAGE = 4;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN
  } state_t;

  // ---------------------------------------------------------------------------
  // Buffer choice, oldest first after the last one transformed
  // ---------------------------------------------------------------------------
  logic [3:0] candidates;
  logic       start;
  logic       abort;
  logic [1:0] chosen;

  assign candidates = full;
  assign abort = busy && start_event && (capture_buffer == buffer);

  always_comb begin
    chosen = buffer;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(buffer + 2'(step))]) begin
        chosen = 2'(buffer + 2'(step));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Addresses of atom input or output m
  // ---------------------------------------------------------------------------
  logic [2:0] stage;
  logic [9:0] read_index;
  logic [9:0] write_index;

  function automatic logic [9:0] atom_address(input logic [9:0] index, input logic [2:0] level);
    logic [7:0] atom;
    logic [1:0] m;
    atom = index[9:2];
    m = index[1:0];
    case (level)
      3'd0:    return {atom, m};
      3'd1:    return {atom[7:2], m, atom[1:0]};
      3'd2:    return {atom[7:4], m, atom[3:0]};
      3'd3:    return {atom[7:6], m, atom[5:0]};
      default: return {m, atom};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Twiddle exponent m j 4^(4-s)
  // ---------------------------------------------------------------------------
  logic [7:0] step_angle;
  logic [9:0] angle;

  always_comb begin
    case (stage)
      3'd0:    step_angle = 8'd0;
      3'd1:    step_angle = {read_index[3:2], 6'd0};
      3'd2:    step_angle = {read_index[5:2], 4'd0};
      3'd3:    step_angle = {read_index[7:2], 2'd0};
      default: step_angle = read_index[9:2];
    endcase

    case (read_index[1:0])
      2'd0:    angle = 10'd0;
      2'd1:    angle = {2'd0, step_angle};
      2'd2:    angle = {1'd0, step_angle, 1'd0};
      default: angle = {2'd0, step_angle} + {1'd0, step_angle, 1'd0};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Stage scaling from the words written
  // ---------------------------------------------------------------------------
  logic [2:0]  magnitude;
  logic [10:0] written;
  logic [1:0]  next_shift;
  logic        stage_written;

  assign stage_written = (written == 11'd1024);

  always_comb begin
    if (magnitude[2]) begin
      next_shift = 2'd3;
    end else if (magnitude[1]) begin
      next_shift = 2'd2;
    end else begin
      next_shift = {1'b0, magnitude[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  state_t state;

  // The buffer states take one cycle to see done, so no start is made in that cycle.
  assign start = (state == IDLE) && (candidates != 4'd0) && gather_quiet && !start_event && !done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      buffer <= '0;
      stage <= '0;
      shift <= '0;
      exponent <= '0;
      read_index <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            busy <= 1'b1;
            buffer <= chosen;
            stage <= '0;
            shift <= first_shifts[2*chosen+:2];
            exponent <= {2'd0, first_shifts[2*chosen+:2]};
            read_index <= '0;
          end
        end
        READ: begin
          read_index <= read_index + 10'd1;
          if (read_index == 10'd1023) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (stage_written) begin
            if (stage == 3'(LAST_STAGE)) begin
              state <= IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end else begin
              state <= READ;
              stage <= stage + 3'd1;
              shift <= next_shift;
              exponent <= exponent + {2'd0, next_shift};
            end
          end
        end
      endcase

      if (abort) begin
        state <= IDLE;
        busy <= 1'b0;
        done <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue and valid pipeline (edges 1 to 7)
  // ---------------------------------------------------------------------------
  logic [7:2] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      read_address <= '0;
      twiddle_exponent <= '0;
      stage_valid <= '0;
    end else begin
      read <= (state == READ) && !abort;
      if (state == READ) begin
        read_address <= atom_address(read_index, stage);
        twiddle_exponent <= angle;
      end
      stage_valid <= abort ? 6'd0 : {stage_valid[6:2], read};
    end
  end

  assign atom_valid = stage_valid[7];
  assign atom_clear = abort;

  // ---------------------------------------------------------------------------
  // Write-back address and magnitude
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_address <= '0;
      written <= '0;
      magnitude <= '0;
    end else if (abort || (state == IDLE) || ((state == DRAIN) && stage_written)) begin
      write_index <= '0;
      written <= '0;
      magnitude <= '0;
    end else begin
      if (word_load) begin
        write_address <= atom_address(write_index, stage);
        write_index <= write_index + 10'd1;
      end

      if (word_valid) begin
        written <= written + 11'd1;
        magnitude <= magnitude | (word[30:28] ^ {3{word[31]}}) | (word[14:12] ^ {3{word[15]}});
      end
    end
  end

endmodule
