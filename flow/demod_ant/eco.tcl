# ============================================================================
# eco.tcl : antenna partition timing and electrical ECO after routing
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/reset_tree.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir eco]

load_stage_corners route final $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers -clock Metal4-Metal5
set ::clock_tree_built 1
read_sdc constraints/demod_ant.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/before.spef
read_kit_spef $dir/before.spef
report_stage $dir before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells may move in legalisation. The rest are locked
# around it, so that their wires stay valid.
remove_fillers
set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -recover_power 100 -setup_margin $eco_recovery_margin
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set route_iterations 32
detailed_route -output_drc $dir/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1

set antennas [check_antennas -report_file $dir/antenna.rpt]
if {$antennas > 0} {
    reset_tree_hold core_reset 0
    repair_antennas sg13g2_antennanp -ratio_margin 10
    reset_tree_hold core_reset 1
    detailed_route -output_drc $dir/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $dir/antenna.rpt]
}
if {$antennas > 0} {
    error "$antennas nets break the antenna rules after repair"
}

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------
set logic_area [cell_area]
filler_placement $kit_fillers
global_connect
check_placement -verbose

save_stage eco final

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/final.spef
read_kit_spef $dir/final.spef
report_stage $dir final
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/final.reset.rpt $::kit_corners
set fh [open $dir/final.summary.rpt a]
puts $fh [format "%-16s %10.1f um2" logic_area $logic_area]
close $fh
