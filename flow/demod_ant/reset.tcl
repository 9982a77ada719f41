# ============================================================================
# reset.tcl : antenna partition reset tree
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/reset_tree.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir reset]

load_stage place placed $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree is dont-touch from here on, since the repairs would otherwise
# buffer its nets again for sharper edges at the reset pins.
set root [reset_tree_build core_reset $reset_source $reset_fanout $reset_leaf_room \
    $reset_buffers]
reset_tree_keep $root
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage $dir reset
reset_tree_report core_reset $root $dir/reset_tree.rpt

save_stage reset reset
