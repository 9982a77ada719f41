# ============================================================================
# clock.tcl : antenna partition clock tree and timing repair
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir clock]

load_stage place placed $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which only a built tree
# gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/demod_ant.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold into the SRAMs' data and address pins needs margin at the slow corner.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $dir clock
report_clock_skew > $dir/clock.skew.rpt

save_stage clock clock
