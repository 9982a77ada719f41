// ============================================================================
// patch.v : TILE_STALL logic over base registers, for spare cells
// ============================================================================
// Specification, section 5.6: the event register takes a tile word held
// against a low tile_ready, the flag is sticky, cleared by a write of 1 to
// bit 2 of STATUS with the set winning, and the flag drives the reserved read
// input of STATUS bit 2 in place of its tie.

module status_stall_patch (
  input  logic       tile_valid,
  input  logic       tile_ready,
  input  logic       stall_event,
  input  logic       stall_flag,
  input  logic [2:0] file_state,
  input  logic [1:0] port_state,
  input  logic       req_sync,
  input  logic       access_we,
  input  logic [9:0] access_addr,
  input  logic       clear_bit,
  output logic       stall_event_next,
  output logic       stall_flag_next,
  output logic       status_bit
);

  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [2:0] ACCESS_IDLE = 3'd0;
  localparam logic [1:0] PORT_ACCESS = 2'd1;

  logic status_write;

  // Tile held against a low tile_ready
  assign stall_event_next = tile_valid & ~tile_ready;

  // Write to STATUS accepted in this cycle
  assign status_write = file_state == ACCESS_IDLE && port_state == PORT_ACCESS && req_sync
                        && access_we && access_addr == ADDR_STATUS;

  // Sticky flag, the set winning over a clear
  assign stall_flag_next = (stall_flag & ~(status_write & clear_bit)) | stall_event;

  // STATUS bit 2 at the reserved input of the read decode
  assign status_bit = stall_flag;

endmodule
