# ============================================================================
# demod_top.func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period          9.523
set register_period 40.0

create_clock -name clk  -period $period          [get_ports clk]
create_clock -name rclk -period $register_period [get_ports rclk]
set_clock_uncertainty -setup 0.30 [get_clocks {clk rclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk rclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan mode is off in functional operation, so SRAM writes and the reset
# synchronisers take their functional path.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is low in functional operation, so every scan flip-flop loads D
# and every root and local clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan inputs low outside a test, so they start no
# functional path.
set_case_analysis 0 [get_ports {scan_in[*]}]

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
# Samples, west edge (clk)
# ----------------------------------------------------------------------------
set sample_inputs [get_ports {smp0_* smp1_* smp2_* smp3_* smp_sym}]
set_input_delay {*}$core_clock -max 3.8 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

# ----------------------------------------------------------------------------
# Tiles, east edge (clk)
# ----------------------------------------------------------------------------
set tile_outputs [get_ports {tile_data[*] tile_tag[*] tile_valid}]
set_output_delay {*}$core_clock -max 4.8 $tile_outputs
set_output_delay {*}$core_clock -min 0.0 $tile_outputs
set_input_delay  {*}$core_clock -max 4.8 [get_ports tile_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports tile_ready]

# ----------------------------------------------------------------------------
# Register port, north edge (rclk)
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -max 18.0 $register_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_inputs
set_output_delay {*}$register_clock -max 18.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Scan outputs, west edge
# ----------------------------------------------------------------------------
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core_clock     -max 0.0 $core_scan_outputs
set_output_delay {*}$register_clock -max 0.0 [get_ports {scan_out[20]}]

# The tester strobes the scan outputs only while shifting, where the shift
# mode times them. In functional operation they carry no data.
set_false_path -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through two-flop
# synchronisers, rst_n in clk and, joined with rrst_n for the register
# port's acknowledge path, in rclk. Only the wires to the synchronisers are
# bounded, by one period of clk for rst_n, and they have no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports rrst_n]
set_false_path -hold -from [get_ports rrst_n]

# ----------------------------------------------------------------------------
# Register port crossings (rclk and clk)
# ----------------------------------------------------------------------------
# The request level enters clk through a two-flop synchroniser. Its first
# stage is bounded by one clk period so that it keeps its resolution time,
# and has no hold check.
set request_sync [get_cells u_regport_clk/u_req_sync/first*]
set_max_delay $period -ignore_clock_latency -from [get_clocks rclk] -to $request_sync
set_false_path -hold -from [get_clocks rclk] -to $request_sync

# The acknowledge level returns to rclk through a two-flop synchroniser,
# bounded and freed of hold in the same way.
set acknowledge_sync [get_cells u_regport_rclk/u_ack_sync/first*]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Write enable, address and write data are held in rclk from the edge that
# raises the request level, and have no reset, so a reset of rclk alone
# never changes them while the core takes them. The core takes them two clk edges after the
# request's first stage, so the same bound as the request keeps them ahead
# of it. They have no hold check.
set held_command [get_cells {u_regport_clk/access_we* u_regport_clk/access_addr* u_regport_clk/access_wdata*}]
set_max_delay $period -ignore_clock_latency -from [get_clocks rclk] -to $held_command
set_false_path -hold -from [get_clocks rclk] -to $held_command

# Read data is held in clk from the edge that raises the acknowledge level,
# without reset, and rclk takes it one edge after the acknowledge's second
# stage. The same
# bound keeps it ahead, with no hold check.
set held_read_data [get_cells u_regport_rclk/reg_rdata*]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to $held_read_data
set_false_path -hold -from [get_clocks clk] -to $held_read_data
