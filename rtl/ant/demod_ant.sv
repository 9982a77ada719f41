// -----------------------------------------------------------------------------
// demod_ant.sv    Antenna partition: capture, FFT and gather
// -----------------------------------------------------------------------------

module demod_ant #(
  parameter int CMUL_MULTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sym,

  input  logic        gth_req,
  input  logic [1:0]  gth_buf,
  input  logic [9:0]  gth_bin,
  input  logic [31:0] gth_phasor,
  input  logic [3:0]  gth_exp,
  output logic [31:0] gth_data,
  output logic        gth_valid,

  input  logic [1:0]  ctl_buf,
  input  logic [3:0]  ctl_release,
  output logic [3:0]  ctl_full,
  output logic [3:0]  ctl_ready,
  output logic [3:0]  ctl_bad,
  output logic [15:0] ctl_exp,
  output logic        ctl_idle,
  output logic        ctl_err_short,
  output logic        ctl_err_extra,
  output logic        ctl_err_clash
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  logic        capture_write_enable;
  logic [1:0]  capture_write_buffer;
  logic [9:0]  capture_write_address;
  logic [31:0] capture_write_data;
  logic        capture_open;
  logic [1:0]  capture_buffer;
  logic        start_event;
  logic        good_event;
  logic        short_event;
  logic        extra_event;
  logic [1:0]  event_buffer;
  logic [1:0]  first_shift;

  ant_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_sym        (smp_sym),
    .ctl_buf        (ctl_buf),
    .write_enable   (capture_write_enable),
    .write_buffer   (capture_write_buffer),
    .write_address  (capture_write_address),
    .write_data     (capture_write_data),
    .capture_open   (capture_open),
    .capture_buffer (capture_buffer),
    .start_event    (start_event),
    .good_event     (good_event),
    .short_event    (short_event),
    .extra_event    (extra_event),
    .event_buffer   (event_buffer),
    .first_shift    (first_shift)
  );

  // ---------------------------------------------------------------------------
  // Buffer states
  // ---------------------------------------------------------------------------
  logic [3:0]  full;
  logic [3:0]  bad;
  logic [7:0]  first_shifts;
  logic [15:0] exponents;
  logic        fft_busy;
  logic [1:0]  fft_buffer;
  logic        fft_done;
  logic [3:0]  fft_exponent;
  logic        gather_busy;
  logic        clash_event;

  ant_buffers u_buffers (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_open   (capture_open),
    .capture_buffer (capture_buffer),
    .start_event    (start_event),
    .good_event     (good_event),
    .short_event    (short_event),
    .extra_event    (extra_event),
    .event_buffer   (event_buffer),
    .first_shift    (first_shift),
    .fft_busy       (fft_busy),
    .fft_buffer     (fft_buffer),
    .fft_done       (fft_done),
    .fft_exponent   (fft_exponent),
    .gather_busy    (gather_busy),
    .clash_event    (clash_event),
    .full           (full),
    .bad            (bad),
    .first_shifts   (first_shifts),
    .exponents      (exponents),
    .ctl_release    (ctl_release),
    .ctl_full       (ctl_full),
    .ctl_ready      (ctl_ready),
    .ctl_bad        (ctl_bad),
    .ctl_exp        (ctl_exp),
    .ctl_idle       (ctl_idle),
    .ctl_err_short  (ctl_err_short),
    .ctl_err_extra  (ctl_err_extra),
    .ctl_err_clash  (ctl_err_clash)
  );

  // ---------------------------------------------------------------------------
  // Datapath clock gate
  // ---------------------------------------------------------------------------
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (fft_busy || gather_busy),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Gather port
  // ---------------------------------------------------------------------------
  logic        gather_read;
  logic [1:0]  gather_buffer;
  logic [9:0]  gather_address;
  logic [3:0]  gather_shift;
  logic [31:0] gather_phasor;
  logic        gather_quiet;
  logic [31:0] result;

  ant_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .gth_req      (gth_req),
    .gth_buf      (gth_buf),
    .gth_bin      (gth_bin),
    .gth_phasor   (gth_phasor),
    .gth_exp      (gth_exp),
    .gth_data     (gth_data),
    .gth_valid    (gth_valid),
    .fft_busy     (fft_busy),
    .exponents    (exponents),
    .result       (result),
    .read_valid   (gather_read),
    .read_buffer  (gather_buffer),
    .read_address (gather_address),
    .read_shift   (gather_shift),
    .read_phasor  (gather_phasor),
    .clash_event  (clash_event),
    .quiet        (gather_quiet),
    .busy         (gather_busy)
  );

  // ---------------------------------------------------------------------------
  // Transform control
  // ---------------------------------------------------------------------------
  logic        fft_read;
  logic [9:0]  fft_read_address;
  logic [9:0]  twiddle_exponent;
  logic [1:0]  fft_shift;
  logic        atom_clear;
  logic        atom_valid;
  logic        word_load;
  logic        word_valid;
  logic [31:0] word;
  logic [9:0]  fft_write_address;

  ant_fft_ctrl u_fft_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .full             (full),
    .first_shifts     (first_shifts),
    .start_event      (start_event),
    .capture_buffer   (capture_buffer),
    .gather_quiet     (gather_quiet),
    .busy             (fft_busy),
    .buffer           (fft_buffer),
    .read             (fft_read),
    .read_address     (fft_read_address),
    .twiddle_exponent (twiddle_exponent),
    .shift            (fft_shift),
    .atom_clear       (atom_clear),
    .atom_valid       (atom_valid),
    .word_load        (word_load),
    .word_valid       (word_valid),
    .word             (word),
    .write_address    (fft_write_address),
    .done             (fft_done),
    .exponent         (fft_exponent)
  );

  // ---------------------------------------------------------------------------
  // Twiddle table
  // ---------------------------------------------------------------------------
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;

  ant_twiddle u_twiddle (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .exponent     (twiddle_exponent),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  // ---------------------------------------------------------------------------
  // Shared read datapath
  // ---------------------------------------------------------------------------
  logic [3:0]       memory_read;
  logic [9:0]       memory_address;
  logic [3:0][31:0] memory_data;

  ant_read_path #(
    .CMUL_MULTS (CMUL_MULTS)
  ) u_read_path (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .fft_read       (fft_read),
    .fft_buffer     (fft_buffer),
    .fft_address    (fft_read_address),
    .fft_shift      (fft_shift),
    .twiddle_real   (twiddle_real),
    .twiddle_imag   (twiddle_imag),
    .gather_read    (gather_read),
    .gather_buffer  (gather_buffer),
    .gather_address (gather_address),
    .gather_shift   (gather_shift),
    .gather_phasor  (gather_phasor),
    .memory_read    (memory_read),
    .memory_address (memory_address),
    .memory_data    (memory_data),
    .result         (result)
  );

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------
  ant_atom u_atom (
    .clk         (clk),
    .data_clk    (datapath_clk),
    .rst_n       (rst_n),
    .clear       (atom_clear),
    .input_valid (atom_valid),
    .sample      (result),
    .word_load   (word_load),
    .word_valid  (word_valid),
    .word        (word)
  );

  // ---------------------------------------------------------------------------
  // Buffer write ports, capture or transform
  // ---------------------------------------------------------------------------
  logic [3:0]       memory_write;
  logic [3:0]       capture_selected;
  logic [3:0][9:0]  memory_write_address;
  logic [3:0][31:0] memory_write_data;

  for (genvar b = 0; b < 4; b++) begin : g_write_port
    assign capture_selected[b] = capture_write_enable && (capture_write_buffer == 2'(b));
    assign memory_write[b] = capture_selected[b] || (word_valid && (fft_buffer == 2'(b)));
    assign memory_write_address[b] = capture_selected[b] ? capture_write_address : fft_write_address;
    assign memory_write_data[b] = capture_selected[b] ? capture_write_data : word;
  end

  // ---------------------------------------------------------------------------
  // Symbol buffers
  // ---------------------------------------------------------------------------
  sram_2p_1024x32 u_buf0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rd_en     (memory_read[0]),
    .rd_addr   (memory_address),
    .rd_data   (memory_data[0]),
    .wr_en     (memory_write[0]),
    .wr_addr   (memory_write_address[0]),
    .wr_data   (memory_write_data[0])
  );

  sram_2p_1024x32 u_buf1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rd_en     (memory_read[1]),
    .rd_addr   (memory_address),
    .rd_data   (memory_data[1]),
    .wr_en     (memory_write[1]),
    .wr_addr   (memory_write_address[1]),
    .wr_data   (memory_write_data[1])
  );

  sram_2p_1024x32 u_buf2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rd_en     (memory_read[2]),
    .rd_addr   (memory_address),
    .rd_data   (memory_data[2]),
    .wr_en     (memory_write[2]),
    .wr_addr   (memory_write_address[2]),
    .wr_data   (memory_write_data[2])
  );

  sram_2p_1024x32 u_buf3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rd_en     (memory_read[3]),
    .rd_addr   (memory_address),
    .rd_data   (memory_data[3]),
    .wr_en     (memory_write[3]),
    .wr_addr   (memory_write_address[3]),
    .wr_data   (memory_write_data[3])
  );

endmodule
