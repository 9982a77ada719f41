# ============================================================================
# correlate.tcl : the flow's worst slacks on a saved top database
# ============================================================================
# Loads a saved stage (CORRELATE_FROM as STAGE/NAME, default eco/final) the
# way the top's ECO does, extracts it, and writes the worst setup and hold
# slack of each mode and corner to BUILD_DIR/correlate/slack.tsv, for a
# comparison with sign-off's figures on the same layout.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/levels.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir correlate]
set from eco/final
if {[info exists ::env(CORRELATE_FROM)]} {
    set from $::env(CORRELATE_FROM)
}
lassign [split $from /] from_stage from_name

load_top_stage $from_stage $from_name $macros $partition $views $synth_sdc
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]
add_shift_mode $partition $views $macros $synth_sdc constraints/demod_top.shift.sdc $scan_in_hold_margin

if {[info exists ::env(CORRELATE_SPEF)]} {
    # Sign-off's own files, one a corner, already scaled, at every scene
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        read_spef -corner $name [dict get $::env(CORRELATE_SPEF) [regsub {^.*_} $name {}]]
    }
} else {
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $dir/$from_name.spef
    read_kit_spef $dir/$from_name.spef
}

set fh [open $dir/slack.tsv w]
puts $fh "mode\tcorner\tsetup_ns\thold_ns"
foreach {mode scene corner} {func slow slow func fast fast shift shift_slow slow shift shift_fast fast} {
    set values {}
    foreach side {max min} {
        set report $dir/$scene.$side.rpt
        report_checks -path_delay $side -scene $scene -group_path_count 1 -format end -digits 3 > $report
        set slacks {}
        foreach line [split [exec cat $report] \n] {
            if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                lappend slacks $slack
            }
        }
        if {![llength $slacks]} {
            error "no $side slack for scene $scene in $report"
        }
        lappend values [tcl::mathfunc::min {*}$slacks]
    }
    puts $fh [join [list $mode $corner {*}$values] \t]
}
close $fh
puts [exec cat $dir/slack.tsv]
