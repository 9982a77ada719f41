# ============================================================================
# route.tcl : antenna partition routing, antennas and fill
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/reset_tree.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir route]

load_stage_corners clock clock $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers -clock Metal4-Metal5
set ::clock_tree_built 1
read_sdc constraints/demod_ant.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------
# The top sees this block through an abstract without antenna values, so the
# top's wire to an input pin charges gates that the top cannot count. Each
# input gets a diode at its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set name  input_diode_[regsub -all {[][]} [$bterm getName] _]
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Cuts are light because the spine gap carries its 132 pins upright on
# Metal2 and Metal4. A cut of 0.65 on Metal2 left 491 tracks of overflow in
# the gap; these leave none.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.35

global_route -congestion_iterations 100 -congestion_report_file $dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $dir global_route
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/global_route.reset.rpt $::kit_corners

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup is repaired here only below the floor, and on the worst endpoints
# alone. Global-route estimates at sign-off's slow capacitance read some
# hundred ps worse than the extracted layout, and a full repair on them
# sized 920 cells and added 163 buffers for 8 endpoints at -0.27 ns.
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $route_setup_floor} {
    repair_timing -setup -repair_tns 0
}
repair_timing -hold -hold_margin $hold_margin

# Sizes and buffers that the repairs left on paths with more slack than the
# recovery margin are taken back, as at the clock and ECO stages, which keeps
# the partition in its area band (runs/R29).
repair_timing -recover_power 100 -setup_margin $recovery_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage $dir repaired
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/repaired.reset.rpt $::kit_corners

# Detailed routing starts only from a design that nearly meets setup and
# meets hold, since repair after it reroutes every touched net.
set setup_floor -0.05
if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < 0.0} {
    error "global routes miss timing: setup [sta::worst_slack -max] ns, hold [sta::worst_slack -min] ns"
}

# ----------------------------------------------------------------------------
# Antennas on global routes
# ----------------------------------------------------------------------------
reset_tree_hold core_reset 0
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_iterations 32
detailed_route -output_drc $dir/route.drc.rpt -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Antennas after routing
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $dir/antenna.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $dir/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $dir/antenna.rpt]
}
if {$antennas > 0} {
    error "$antennas nets break the antenna rules after repair"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set logic_area [cell_area]
filler_placement $kit_fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
reset_tree_hold core_reset 1
save_stage route final

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/final.spef
read_kit_spef $dir/final.spef
report_stage $dir final
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/final.reset.rpt $::kit_corners
set fh [open $dir/final.summary.rpt a]
puts $fh [format "%-16s %10.1f um2" logic_area $logic_area]
close $fh
