# ============================================================================
# place.tcl : antenna partition repair, legal placement and abstract
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir place]

load_stage global global $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $dir placed
puts [format "setup slack %.3f ns against the stage target of %.2f ns" [sta::worst_slack -max] $target_slack]

# Static drop on the block's own grid, fed at its TopMetal1 pins, against
# the partition's share of 2%
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

save_stage place placed

# ----------------------------------------------------------------------------
# Abstract for the top
# ----------------------------------------------------------------------------
file mkdir $::env(BUILD_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/demod_ant.lef
