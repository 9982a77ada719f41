// ============================================================================
// patch.v : FFT_LATE logic over base registers, for spare cells
// ============================================================================

module fft_late_patch (
  input  logic [12:0] count_0,
  input  logic [12:0] count_1,
  input  logic [12:0] count_2,
  input  logic [12:0] count_3,
  input  logic [15:0] full_last,
  input  logic [2:0]  file_state,
  input  logic [1:0]  port_state,
  input  logic        req_sync,
  input  logic        access_we,
  input  logic [9:0]  access_addr,
  input  logic        clear_bit,
  input  logic        rdata_bit_base,
  input  logic        late_event,
  input  logic        late_flag,
  output logic        late_event_next,
  output logic        late_flag_next,
  output logic        rdata_bit_next
);

  localparam logic [12:0] FFT_BOUND    = 13'd5400;
  localparam logic [9:0]  ADDR_ERRORS  = 10'h005;
  localparam logic [2:0]  ACCESS_IDLE  = 3'd0;
  localparam logic [1:0]  PORT_ACCESS  = 2'd1;

  logic errors_access;

  // Set event
  assign late_event_next = (count_0 == FFT_BOUND && |full_last[3:0])
                         | (count_1 == FFT_BOUND && |full_last[7:4])
                         | (count_2 == FFT_BOUND && |full_last[11:8])
                         | (count_3 == FFT_BOUND && |full_last[15:12]);

  // Access to ERRORS accepted in this cycle
  assign errors_access = file_state == ACCESS_IDLE && port_state == PORT_ACCESS && req_sync
                         && access_addr == ADDR_ERRORS;

  // Sticky flag, the set winning over a clear
  assign late_flag_next = (late_flag & ~(errors_access & access_we & clear_bit)) | late_event;

  // Bit 7 of the read data register's next value, ORed after the base's own
  assign rdata_bit_next = rdata_bit_base | (errors_access & ~access_we & late_flag);

endmodule
