# ============================================================================
# report.tcl : timing and area reports of a stage
# ============================================================================

proc report_stage {dir name} {
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 3 > $dir/$name.setup.rpt
    report_checks -path_delay max -group_path_count 100 -format end -digits 3 > $dir/$name.ends.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.limits.rpt

    set summary [join [list \
        [format "%-16s %10.3f ns"  setup_slack [sta::worst_slack -max]] \
        [format "%-16s %10.3f ns"  setup_tns   [sta::total_negative_slack -max]] \
        [format "%-16s %10.3f ns"  hold_slack  [sta::worst_slack -min]] \
        [format "%-16s %10.1f um2" cell_area   [cell_area]] \
        [format "%-16s %10d"       cells       [llength [get_cells *]]]] \n]
    set fh [open $dir/$name.summary.rpt w]
    puts $fh $summary
    close $fh
    puts $summary
}

# Standard-cell area in um2, macros left out
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
