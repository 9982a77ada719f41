# ============================================================================
# demod_top.common.toml : top-level sign-off settings of every variant
# ============================================================================
include = "signoff/demod_top.limits.toml"

[vars]
views = "build/demod_ant/views"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "demod_ant"
lef = "$views/demod_ant.lef"
gds = "build/demod_ant/final/final.gds"
lib = { slow = "$views/demod_ant_slow.lib", fast = "$views/demod_ant_fast.lib", typical = "$views/demod_ant_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/demod_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Power over the full-load window of the workload
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# ----------------------------------------------------------------------------
# Port environment and shift-mode budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name = ["u_users/u_mem/A_DOUT[*]"]
reason = "the flow platform's Liberty of RM_IHPSG13_1P_64x64_c2_bm_bist gives A_DOUT a max_capacitance of 6.4e-14 pF, where the kit's own Liberty of the same SRAM gives 0.064 pF, which the SDC sets on these pins"

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["*req_level"]
reason = "request level, registered in rclk, enters clk through the two-flop synchroniser u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*ack_level"]
reason = "acknowledge level, registered in clk, returns to rclk through the two-flop synchroniser u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["*req_we", "*req_addr", "*req_wdata"]
reason = "command registers without reset, loaded in rclk only at the edge that raises the request level, so they hold through either reset while clk takes them; clk takes them only once u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["*held_rdata"]
reason = "read data registers without reset, loaded in clk only at the edge that raises the acknowledge level, so they hold through either reset while rclk takes them; rclk takes them only once u_ack_sync shows the acknowledge, and u_ack_sync is reset while either domain is"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "rrst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchroniser in its own clock; the register port's acknowledge path in rclk has a third synchroniser, u_reset/u_ack_reset, asserted while either reset is low"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops become scan flip-flops after the floorplan and are stitched into chains 16 to 20 after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "top_regport_clk"
text = ["if (req_sync) begin"]
reason = "In PORT_IDLE the port's clock gate (release 1.1) opens only with req_sync high, so the else of this if is never clocked; an idle port without a request holds every register."
