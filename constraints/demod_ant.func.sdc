# ============================================================================
# demod_ant.func.sdc : antenna partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 9.523

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan mode is off in functional operation, so SRAM writes and reset bypasses
# take their functional path.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is low in functional operation, so every scan flip-flop loads D
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Boundary paths run register to register in one cycle, with 60% of the
# period outside the partition, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.6 * $period}]

# Samples, west edge
set sample_inputs [get_ports {smp_data[*] smp_valid smp_sym}]
set_input_delay {*}$outside -max $budget $sample_inputs
set_input_delay {*}$outside -min 0.0     $sample_inputs

# Gather, spine edge
set gather_inputs  [get_ports {gth_req gth_buf[*] gth_bin[*] gth_phasor[*] gth_exp[*]}]
set gather_outputs [get_ports {gth_data[*] gth_valid}]
set_input_delay  {*}$outside -max $budget $gather_inputs
set_input_delay  {*}$outside -min 0.0     $gather_inputs
set_output_delay {*}$outside -max $budget $gather_outputs
set_output_delay {*}$outside -min 0.0     $gather_outputs

# Buffer control, spine edge
set control_inputs  [get_ports {ctl_buf[*] ctl_release[*]}]
set control_outputs [get_ports {ctl_full[*] ctl_ready[*] ctl_bad[*] ctl_exp[*] ctl_idle ctl_err_*}]
set_input_delay  {*}$outside -max $budget $control_inputs
set_input_delay  {*}$outside -min 0.0     $control_inputs
set_output_delay {*}$outside -max $budget $control_outputs
set_output_delay {*}$outside -min 0.0     $control_outputs

# Reset, released by a register of the top in clk
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0     [get_ports rst_n]

# Scan data, spine edge
set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out[*]}]
