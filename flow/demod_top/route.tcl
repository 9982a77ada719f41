# ============================================================================
# route.tcl : top-level antenna diodes, routing and fill
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/levels.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/reset_tree.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir route]

load_top_stage clock clock $macros $partition $views $synth_sdc
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes at the partitions
# ----------------------------------------------------------------------------
# The partition's abstract carries no antenna areas, so the router cannot
# see the gates behind its inputs, nor count the gates that its outputs
# drive against the wire on the partition side. A diode is placed beside
# every partition input and beside every gate on a partition output, in the
# nearest spine row, and is then legalised with the other cells.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set rows_x0 [[$block getCoreArea] xMax]
set rows_y0 [[$block getCoreArea] yMax]
set rows_x1 0
set rows_y1 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_x0 [expr {min($rows_x0, [$box xMin])}]
    set rows_y0 [expr {min($rows_y0, [$box yMin])}]
    set rows_x1 [expr {max($rows_x1, [$box xMax] - [$diode getWidth])}]
    set rows_y1 [expr {max($rows_y1, [$box yMax] - [$diode getHeight])}]
}

set diode_count 0
proc add_diode {net x y} {
    set x [expr {min(max($x, $::rows_x0), $::rows_x1)}]
    set y [expr {min(max($y, $::rows_y0), $::rows_y1)}]
    set inst [odb::dbInst_create $::block $::diode partition_diode_$::diode_count]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

reset_tree_hold core_reset 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "route: $diode_count diodes at the partitions"
reset_tree_hold core_reset 1
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# No capacity is held back on any layer. Cuts of 0.2 and more on Metal2 left
# overflow at the spine centre and under the SRAM pins.
global_route -congestion_report_file $dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $dir global_route
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/global_route.reset.rpt $::kit_corners

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
add_shift_mode $partition $views $macros $synth_sdc constraints/demod_top.shift.sdc $scan_in_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $dir repaired
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/repaired.reset.rpt $::kit_corners
if {[sta::worst_slack -max] < $route_slack_floor || [sta::worst_slack -min] < $route_slack_floor} {
    error "timing at global route is too far from closure for detailed routing"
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
detailed_route -output_drc $dir/final.drc.rpt -droute_end_iter $route_iterations -verbose 1

set antennas [check_antennas -report_file $dir/final.antenna.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $dir/final.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $dir/final.antenna.rpt]
}
if {$antennas > 0} {
    error "$antennas nets break the antenna rules after repair"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only, because decap cells break M1.b beside some cells.
filler_placement $kit_fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Saved layout
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
reset_tree_hold core_reset 1
save_stage route final

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/final.spef
read_kit_spef $dir/final.spef
report_stage $dir final
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/final.reset.rpt $::kit_corners
