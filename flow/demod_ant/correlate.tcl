# ============================================================================
# correlate.tcl : partition flow's worst slacks on a saved database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir correlate]
set from eco/final
if {[info exists ::env(CORRELATE_FROM)]} {
    set from $::env(CORRELATE_FROM)
}
lassign [split $from /] from_stage from_name

# ----------------------------------------------------------------------------
# Design and scenes
# ----------------------------------------------------------------------------
# The partition's flow times the functional mode alone, at the slow and fast
# corners, as its ECO does. The shift mode is left to sign-off.
load_stage_corners $from_stage $from_name $macros $synth_sdc
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(CORRELATE_SPEF)]} {
    # Sign-off's own files, one a corner, already scaled
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        read_spef -corner $name [dict get $::env(CORRELATE_SPEF) $name]
    }
} else {
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $dir/$from_name.spef
    read_kit_spef $dir/$from_name.spef
}

# ----------------------------------------------------------------------------
# Worst slack by scene
# ----------------------------------------------------------------------------
set fh [open $dir/slack.tsv w]
puts $fh "mode\tcorner\tsetup_ns\thold_ns"
foreach corner $kit_corners {
    set values {}
    foreach side {max min} {
        set report $dir/$corner.$side.rpt
        report_checks -path_delay $side -scene $corner -group_path_count 1 -format end -digits 3 > $report
        set slacks {}
        foreach line [split [exec cat $report] \n] {
            if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                lappend slacks $slack
            }
        }
        if {![llength $slacks]} {
            error "no $side slack for scene $corner in $report"
        }
        lappend values [tcl::mathfunc::min {*}$slacks]
    }
    puts $fh [join [list func $corner {*}$values] \t]
}
close $fh
puts [exec cat $dir/slack.tsv]
