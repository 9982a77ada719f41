# ============================================================================
# clock.tcl : top-level clock tree and repair after it
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir clock]

read_liberty $views/${partition}_slow.lib
load_stage place placed $macros $synth_sdc
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree's leaves too.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -buf_list $clock_buffers

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree is built.
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
report_stage $dir clock
report_clock_skew > $dir/clock.skew.rpt

save_stage clock clock
