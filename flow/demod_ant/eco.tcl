# ============================================================================
# eco.tcl : antenna partition change on a saved stage
# ============================================================================
# ECO_FROM names the saved database as STAGE/NAME (clock/clock) and ECO_EDITS
# the script of edits, which holds plain database commands and their reason.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir eco]

lassign [split $::env(ECO_FROM) /] from_stage from_name
load_stage $from_stage $from_name $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers
if {$from_stage ni {floorplan global place}} {
    set ::clock_tree_built 1
    read_sdc constraints/demod_ant.func.sdc
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
source $::env(ECO_EDITS)

# ----------------------------------------------------------------------------
# Legalisation and reports
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $dir eco

save_stage eco eco
