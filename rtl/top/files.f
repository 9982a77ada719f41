rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/sram_1p_256x16.sv
rtl/common/sram_1p_64x64.sv
rtl/top/top_reset.sv
rtl/top/top_regport_rclk.sv
rtl/top/top_regport_clk.sv
rtl/top/top_regfile.sv
rtl/top/top_user_port.sv
rtl/top/top_sequencer.sv
rtl/top/top_sample_delay.sv
rtl/top/top_walker.sv
rtl/top/top_phasor_table.sv
rtl/top/top_phasor.sv
rtl/top/top_gather_io.sv
rtl/top/top_assembler.sv
rtl/top/top_pilot.sv
rtl/top/top_out_queue.sv
rtl/top/top_measure.sv
rtl/top/demod_top.sv
