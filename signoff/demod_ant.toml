# ============================================================================
# demod_ant.toml : sign-off configuration of the antenna partition
# ============================================================================
include = "signoff/demod_ant.limits.toml"
design = "designs/demod_ant.json"

[files]
synth = "build/demod_ant/synth/synth.v"
def = "build/demod_ant/eco/final.def"
gds = "build/demod_ant/final/final.gds"

# Port budgets: every boundary path runs register to register in one cycle,
# with 60% of the period outside the partition, from the mean clock arrival.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/demod_ant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_ant.shift.sdc"]

# Scan flip-flops replace the plain ones after the floorplan, and the chains
# are stitched after global placement, so the synthesised netlist has no
# scan path. The RTL drives scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in layout, after synthesis"

# Activity for power and IR drop from the bench's FFT run, which captures,
# transforms and gathers four symbols back to back.
[power]
workload = "test=fft"
