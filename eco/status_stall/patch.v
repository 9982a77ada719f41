// ============================================================================
// patch.v : TILE_STALL logic over base registers, for spare cells
// ============================================================================

module status_stall_patch (
  input  logic tile_valid,
  input  logic tile_ready,
  input  logic stall_event,
  input  logic stall_flag,
  output logic stall_event_next,
  output logic stall_flag_next,
  output logic status_bit
);

  // Tile held against a low tile_ready
  assign stall_event_next = tile_valid & ~tile_ready;

  // Sticky flag, cleared by the core reset alone
  assign stall_flag_next = stall_flag | stall_event;

  // STATUS bit 2 at the reserved input of the read decode
  assign status_bit = stall_flag;

endmodule
