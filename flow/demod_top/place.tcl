# ============================================================================
# place.tcl : top-level repair, legal placement and timing
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir place]

read_liberty $views/${partition}_slow.lib
load_stage global global $macros $synth_sdc
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Repair and legalisation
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
report_stage $dir placed
puts [format "place: worst setup slack %.3f ns against a target of %.2f ns" [sta::worst_slack -max] $target_slack]

save_stage place placed
