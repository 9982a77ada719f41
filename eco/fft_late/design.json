{
  "top": "demod_top",
  "files": [
    "build/trial/rtl/common/sync_2ff.sv",
    "build/trial/rtl/common/reset_sync.sv",
    "build/trial/rtl/common/clock_gate.sv",
    "build/trial/rtl/common/sram_1p_256x16.sv",
    "build/trial/rtl/common/sram_1p_64x64.sv",
    "build/trial/rtl/common/sram_2p_1024x32.sv",
    "build/trial/rtl/ant/ant_capture.sv",
    "build/trial/rtl/ant/ant_buffers.sv",
    "build/trial/rtl/ant/ant_gather.sv",
    "build/trial/rtl/ant/ant_twiddle.sv",
    "build/trial/rtl/ant/ant_read_path.sv",
    "build/trial/rtl/ant/ant_atom.sv",
    "build/trial/rtl/ant/ant_fft_ctrl.sv",
    "build/trial/rtl/ant/demod_ant.sv",
    "build/trial/rtl/top/top_reset.sv",
    "build/trial/rtl/top/top_regport_rclk.sv",
    "build/trial/rtl/top/top_regport_clk.sv",
    "build/trial/rtl/top/top_regfile.sv",
    "build/trial/rtl/top/top_user_port.sv",
    "build/trial/rtl/top/top_sequencer.sv",
    "build/trial/rtl/top/top_sample_delay.sv",
    "build/trial/rtl/top/top_walker.sv",
    "build/trial/rtl/top/top_phasor_table.sv",
    "build/trial/rtl/top/top_phasor.sv",
    "build/trial/rtl/top/top_gather_io.sv",
    "build/trial/rtl/top/top_assembler.sv",
    "build/trial/rtl/top/top_pilot.sv",
    "build/trial/rtl/top/top_out_queue.sv",
    "build/trial/rtl/top/top_measure.sv",
    "build/trial/rtl/top/demod_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_top_tb",
    "files": [
      "build/trial/tb/demod_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=strobe_missing",
      "+test=strobe_early",
      "+test=strobe_late",
      "+test=lost_sample",
      "+test=extra_sample",
      "+test=reg_traffic +then=fft_late",
      "+test=bank_swap",
      "+test=reset_clk",
      "+test=reset_rclk",
      "+test=stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demod_model.py",
  "macros": [
    "demod_ant",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/demod_top.func.sdc",
      "constraints/demod_top.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
