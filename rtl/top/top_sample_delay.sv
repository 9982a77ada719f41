// -----------------------------------------------------------------------------
// top_sample_delay.sv    Delay of samples and symbol strobe
// -----------------------------------------------------------------------------

module top_sample_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] smp_data,
  input  logic [3:0]   smp_valid,
  input  logic         smp_sym,
  output logic         strobe,
  output logic         strobe_pending,
  output logic [127:0] ant_data,
  output logic [3:0]   ant_valid,
  output logic         ant_sym
);

  logic [127:0] input_data;
  logic [3:0]   input_valid;
  logic         input_sym;
  logic [127:0] delay_data;
  logic [3:0]   delay_valid;
  logic         delay_sym;
  logic         moving;
  logic         stage_clk;
  logic         input_clk;

  // Input stage. The valids and the strobe are free-running, so that the
  // first strobe of a zone is taken. The data registers take a sample only
  // with a valid at the port: every later stage and the partitions use the
  // data of a valid sample alone. This gate's enable comes from the ports,
  // timed from the input budget like the registers it replaces.
  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (|smp_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= '0;
    end else begin
      input_data <= smp_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_sym <= 1'b0;
    end else begin
      input_valid <= smp_valid;
      input_sym <= smp_sym;
    end
  end

  // Delay stage clocked only while a sample or strobe is on its way
  // The enable comes from registers, so it never depends on the port's own
  // arrival time. The gate is held open during reset, so that a simulation
  // that starts in reset still resets the stage at a clock edge. The launch
  // stage stays on the free clock: a transfer between two gated clocks is
  // not ordered reliably in zero-delay simulation.
  assign moving = !rst_n | (|input_valid) | input_sym | (|delay_valid) | delay_sym;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (moving),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_data <= '0;
      delay_valid <= '0;
      delay_sym <= 1'b0;
    end else begin
      delay_data <= input_data;
      delay_valid <= input_valid;
      delay_sym <= input_sym;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant_data <= '0;
      ant_valid <= '0;
      ant_sym <= 1'b0;
    end else begin
      ant_data <= delay_data;
      ant_valid <= delay_valid;
      ant_sym <= delay_sym;
    end
  end

  // A strobe stays pending until the top's copy of ctl_idle can show its
  // capture: four edges after it leaves here (the partition's port register,
  // capture_open, ctl_idle and the sequencer's copy).
  localparam logic [2:0] PARTITION_EDGES = 3'd4;

  logic [2:0] partition_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_wait <= '0;
    end else if (ant_sym) begin
      partition_wait <= PARTITION_EDGES;
    end else if (partition_wait != 3'd0) begin
      partition_wait <= partition_wait - 3'd1;
    end
  end

  // The sequencer acts on the strobe two cycles ahead of the partitions.
  assign strobe = input_sym;
  assign strobe_pending = input_sym | delay_sym | ant_sym | (partition_wait != 3'd0);

endmodule
