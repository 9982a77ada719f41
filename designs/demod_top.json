{
  "top": "demod_top",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_256x16.sv",
    "rtl/common/sram_1p_64x64.sv",
    "rtl/common/sram_2p_1024x32.sv",
    "rtl/ant/ant_capture.sv",
    "rtl/ant/ant_buffers.sv",
    "rtl/ant/ant_gather.sv",
    "rtl/ant/ant_twiddle.sv",
    "rtl/ant/ant_read_path.sv",
    "rtl/ant/ant_atom.sv",
    "rtl/ant/ant_fft_ctrl.sv",
    "rtl/ant/demod_ant.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_regport_rclk.sv",
    "rtl/top/top_regport_clk.sv",
    "rtl/top/top_regfile.sv",
    "rtl/top/top_user_port.sv",
    "rtl/top/top_sequencer.sv",
    "rtl/top/top_sample_delay.sv",
    "rtl/top/top_walker.sv",
    "rtl/top/top_phasor_table.sv",
    "rtl/top/top_phasor.sv",
    "rtl/top/top_gather_io.sv",
    "rtl/top/top_assembler.sv",
    "rtl/top/top_pilot.sv",
    "rtl/top/top_out_queue.sv",
    "rtl/top/top_measure.sv",
    "rtl/top/demod_top.sv"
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
      "tb/demod_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +then=take_gather",
      "+test=strobe_missing +then=take_burst",
      "+test=strobe_early +then=deadline_early",
      "+test=strobe_late +then=deadline_late",
      "+test=lost_sample +then=take_release",
      "+test=extra_sample +then=close_race",
      "+test=reg_traffic +then=fft_late",
      "+test=bank_swap +then=measure_events",
      "+test=reset_clk +then=strobe_pair",
      "+test=reset_rclk +then=reset_ack",
      "+test=stall +then=tile_stall"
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
