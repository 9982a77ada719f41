# ============================================================================
# demod_ant.shift.sdc : antenna partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 40.0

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
# Scan mode is held high for the whole test, so SRAM writes stay blocked and
# reset synchronisers pass the tester's reset.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The functional split of 60% outside and 40% inside holds at the shift clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.6 * $period}]

# Scan chains and their enable, spine edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $budget $scan_inputs
set_input_delay  {*}$outside -min 0.0     $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out[*]}]

# Functional ports, which the tester holds or ignores while shifting
set functional_inputs [get_ports {rst_n smp_* gth_req gth_buf[*] gth_bin[*] gth_phasor[*] gth_exp[*] ctl_buf[*] ctl_release[*]}]
set functional_outputs [get_ports {gth_data[*] gth_valid ctl_full[*] ctl_ready[*] ctl_bad[*] ctl_exp[*] ctl_idle ctl_err_*}]
set_input_delay  {*}$outside -max $budget $functional_inputs
set_input_delay  {*}$outside -min 0.0     $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0.0     $functional_outputs
