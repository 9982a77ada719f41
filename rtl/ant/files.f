rtl/common/clock_gate.sv
rtl/common/sram_2p_1024x32.sv
rtl/ant/ant_capture.sv
rtl/ant/ant_buffers.sv
rtl/ant/ant_gather.sv
rtl/ant/ant_twiddle.sv
rtl/ant/ant_read_path.sv
rtl/ant/ant_atom.sv
rtl/ant/ant_fft_ctrl.sv
rtl/ant/demod_ant.sv
