# ============================================================================
# global.tcl : antenna partition global placement and scan stitching
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir global]

load_stage floorplan floorplan $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $scan_chains {scan_in[%d]} {scan_out[%d]}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies {VDD VSS} -floorplanning

save_stage global global
report_stage $dir global
