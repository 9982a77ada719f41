{
  "module": "fft_late_patch",
  "source": "eco/fft_late/patch.v",
  "inputs": {
    "count_0":        "u_measure/count[0][{bit}]$_DFFE_PP0P_/Q",
    "count_1":        "u_measure/count[1][{bit}]$_DFFE_PP0P_/Q",
    "count_2":        "u_measure/count[2][{bit}]$_DFFE_PP0P_/Q",
    "count_3":        "u_measure/count[3][{bit}]$_DFFE_PP0P_/Q",
    "full_last":      "u_measure/full_last[{bit}]$_DFF_PP0_/Q",
    "file_state":     "u_regfile/state[{bit}]$_DFFE_PP0P_/Q",
    "port_state":     "u_regport_clk/state[{bit}]$_DFFE_PP0P_/Q",
    "req_sync":       "u_regport_clk/u_req_sync/q$_DFF_PP0_/Q",
    "access_we":      "u_regport_clk/access_we$_DFFE_PP0P_/Q",
    "access_addr":    "u_regport_clk/access_addr[{bit}]$_DFFE_PP0P_/Q",
    "clear_bit":      "u_regport_clk/access_wdata[7]$_DFFE_PP0P_/Q",
    "rdata_bit_base": "u_regfile/access_rdata[7]$_DFFE_PP0P_/D",
    "late_event":     "u_measure/fft_late$_DFF_PP0_/Q",
    "late_flag":      "u_regfile/fft_late_flag$_DFF_PP0_/Q"
  },
  "outputs": {
    "late_event_next": "u_measure/fft_late$_DFF_PP0_/D",
    "late_flag_next":  "u_regfile/fft_late_flag$_DFF_PP0_/D",
    "rdata_bit_next":  "u_regfile/access_rdata[7]$_DFFE_PP0P_/D"
  },
  "registers": {
    "u_measure/fft_late$_DFF_PP0_":      {"clock": "clk", "reset_like": "u_measure/full_last[0]$_DFF_PP0_"},
    "u_regfile/fft_late_flag$_DFF_PP0_": {"clock": "clk", "reset_like": "u_regfile/errors[0]$_DFF_PP0_"}
  },
  "revision": {"from": "0x01", "to": "0x02"}
}
