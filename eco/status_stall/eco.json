{
  "module": "status_stall_patch",
  "source": "eco/status_stall/patch.v",
  "inputs": {
    "tile_valid":  "u_out_queue/tile_valid$_DFFE_PP0P_/Q",
    "tile_ready":  "port:tile_ready",
    "stall_event": "u_out_queue/tile_stall$_DFF_PP0_/Q",
    "stall_flag":  "u_regfile/tile_stall_flag$_DFF_PP0_/Q"
  },
  "outputs": {
    "stall_event_next": "u_out_queue/tile_stall$_DFF_PP0_/D",
    "stall_flag_next":  "u_regfile/tile_stall_flag$_DFF_PP0_/D",
    "status_bit":       "reserved:u_regfile/g_status_reserved[0].u_tie"
  },
  "registers": {
    "u_out_queue/tile_stall$_DFF_PP0_":    {"clock": "clk", "reset_like": "u_out_queue/tile_valid$_DFFE_PP0P_"},
    "u_regfile/tile_stall_flag$_DFF_PP0_": {"clock": "clk", "reset_like": "u_regfile/fft_late_flag$_DFF_PP0_"}
  },
  "revision": {"from": "0x02", "to": "0x03"}
}
