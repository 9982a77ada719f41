# ============================================================================
# global.tcl : top-level global placement and scan stitching
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir global]

read_liberty $views/${partition}_slow.lib
load_stage floorplan floorplan $macros $synth_sdc
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each clock has chains of its own, cut by x and run as snakes over bands
# of rows. No chain may end on a synchroniser's first stage.

# Before the tree, every rclk flip-flop hangs on the rclk port's own net.
set block [ord::get_db_block]
set register_clock [[$block findBTerm rclk] getNet]
set core_flops     {}
set register_flops {}
foreach inst [scan_flops $block] {
    if {[[$inst findITerm CLK] getNet] eq $register_clock} {
        lappend register_flops $inst
    } else {
        lappend core_flops $inst
    }
}
stitch_flops $core_flops $core_chains {scan_in[%d]} {scan_out[%d]}
stitch_flops $register_flops $register_chains {scan_in[%d]} {scan_out[%d]}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies {VDD VSS} -floorplanning

save_stage global global
report_stage $dir global
