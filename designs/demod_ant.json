{
  "top": "demod_ant",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2p_1024x32.sv",
    "rtl/ant/ant_capture.sv",
    "rtl/ant/ant_buffers.sv",
    "rtl/ant/ant_gather.sv",
    "rtl/ant/ant_twiddle.sv",
    "rtl/ant/ant_read_path.sv",
    "rtl/ant/ant_atom.sv",
    "rtl/ant/ant_fft_ctrl.sv",
    "rtl/ant/demod_ant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "demod_ant_tb",
    "files": [
      "tb/demod_ant_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fft",
      "+test=gather",
      "+test=errors",
      "+test=reset",
      "+test=idle",
      "+test=extra_close",
      "+test=extra_held"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/demod_ant.func.sdc",
      "constraints/demod_ant.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
