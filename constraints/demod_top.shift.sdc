# ============================================================================
# demod_top.shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period 40.0

create_clock -name clk  -period $period [get_ports clk]
create_clock -name rclk -period $period [get_ports rclk]
set_clock_uncertainty -setup 0.30 [get_clocks {clk rclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk rclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan mode is held high for the whole test, so SRAM writes stay blocked and
# the reset synchronisers pass the tester's resets.
set_case_analysis 1 [get_ports scan_mode]

# Scan enable is held high while shifting, so every scan flip-flop loads its
# scan input and every root and local clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while shifting. With scan mode high
# they reach every flip-flop's reset directly.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rrst_n]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The flow platform's Liberty of the user table SRAM gives its read data
# pins a capacitance limit of 6.4e-14 pF, which no wire meets. The kit's own
# Liberty of the same SRAM gives 0.064 pF, which is set here in its place.
set_max_capacitance 0.064 [get_pins {u_users/u_mem/A_DOUT[*]}]

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival rclk]

# ----------------------------------------------------------------------------
# Scan chains, west edge
# ----------------------------------------------------------------------------
# Chains 0 to 19 shift in clk (the partitions' sixteen and the top's own four)
# and chain 20 in rclk. The tester gets half the shift period on each side.
set scan_budget [expr {0.5 * $period}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_clock     -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_clock     -min 0.0          $core_scan_inputs
set_output_delay {*}$core_clock     -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock     -min 0.0          $core_scan_outputs
set_input_delay  {*}$register_clock -max $scan_budget [get_ports {scan_in[20]}]
set_input_delay  {*}$register_clock -min 0.0          [get_ports {scan_in[20]}]
set_output_delay {*}$register_clock -max $scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$register_clock -min 0.0          [get_ports {scan_out[20]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The tester holds or ignores them while shifting. They keep their
# functional budgets.
set sample_inputs [get_ports {smp0_* smp1_* smp2_* smp3_* smp_sym}]
set_input_delay {*}$core_clock -max 3.8 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

set tile_outputs [get_ports {tile_data[*] tile_tag[*] tile_valid}]
set_output_delay {*}$core_clock -max 4.8 $tile_outputs
set_output_delay {*}$core_clock -min 0.0 $tile_outputs
set_input_delay  {*}$core_clock -max 4.8 [get_ports tile_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports tile_ready]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -max 18.0 $register_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_inputs
set_output_delay {*}$register_clock -max 18.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Register port crossings (rclk and clk)
# ----------------------------------------------------------------------------
# The tester drives clk and rclk apart, so the functional crossings stay
# asynchronous while shifting, each bounded by one shift period.

# Request synchroniser, first stage, no hold check
set request_sync [get_cells u_regport_clk/u_req_sync/first*]
set_max_delay $period -ignore_clock_latency -from [get_clocks rclk] -to $request_sync
set_false_path -hold -from [get_clocks rclk] -to $request_sync

# Acknowledge synchroniser, first stage, no hold check
set acknowledge_sync [get_cells u_regport_rclk/u_ack_sync/first*]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Command held in rclk behind the request, no hold check
set held_command [get_cells {u_regport_clk/access_we* u_regport_clk/access_addr* u_regport_clk/access_wdata*}]
set_max_delay $period -ignore_clock_latency -from [get_clocks rclk] -to $held_command
set_false_path -hold -from [get_clocks rclk] -to $held_command

# Read data held in clk behind the acknowledge, no hold check
set held_read_data [get_cells u_regport_rclk/reg_rdata*]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to $held_read_data
set_false_path -hold -from [get_clocks clk] -to $held_read_data
