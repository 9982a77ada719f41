{
  "module": "status_stall_patch",
  "source": "eco/status_stall/patch.v",
  "inputs": {
    "tile_valid":  "u_out_queue/tile_valid$_DFFE_PP0P_/Q",
    "tile_ready":  "port:tile_ready",
    "stall_event": "u_out_queue/tile_stall$_DFF_PP0_/Q",
    "stall_flag":  "u_regfile/tile_stall_flag$_DFF_PP0_/Q",
    "file_state":  "u_regfile/state[{bit}]$_DFFE_PP0P_/Q",
    "port_state":  "u_regport_clk/state[{bit}]$_DFFE_PP0P_/Q",
    "req_sync":    "u_regport_clk/u_req_sync/q$_DFF_PP0_/Q",
    "access_we":   "u_regport_clk/access_we$_DFFE_PP0P_/Q",
    "access_addr": "u_regport_clk/access_addr[{bit}]$_DFFE_PP0P_/Q",
    "clear_bit":   "u_regport_clk/access_wdata[2]$_DFFE_PP0P_/Q"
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
