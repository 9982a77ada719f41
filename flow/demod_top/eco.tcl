# ============================================================================
# eco.tcl : top-level timing repair on the clocked database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir eco]

read_liberty $views/${partition}_slow.lib
load_stage clock clock $macros $synth_sdc
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $dir eco

save_stage eco eco
