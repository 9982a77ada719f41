# ============================================================================
# flat_timing.tcl : flat slack of one mode and corner, by port
# ============================================================================

source checks/flat_design.tcl

# ----------------------------------------------------------------------------
# Worst slack and paths
# ----------------------------------------------------------------------------
set fh [open $out_dir/worst.tsv w]
puts $fh "setup\t[sta::worst_slack -max]"
puts $fh "hold\t[sta::worst_slack -min]"
close $fh

report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/hold.rpt
report_tns -digits 3 > $out_dir/tns.rpt
report_checks -path_delay max -sort_by_slack -digits 3 > $out_dir/worst_setup.rpt
report_checks -path_delay min -sort_by_slack -digits 3 > $out_dir/worst_hold.rpt

# ----------------------------------------------------------------------------
# Boundary paths by partition port
# ----------------------------------------------------------------------------
# A hierarchical pin has no slack of its own, so each port takes the worst
# slack of the leaf pins on its net inside the partition. Every path through
# the port passes one of them.
proc pin_slack {pins kind} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set fh [open $out_dir/ports.tsv w]
foreach instance {u_ant0 u_ant1 u_ant2 u_ant3} {
    foreach port [get_pins $instance/*] {
        set name [get_property $port name]
        set net  [get_nets -quiet $instance/$name]
        set leaves {}
        if {$net ne ""} {
            set leaves [get_pins -quiet -of_objects $net]
        }
        puts $fh [join [list $instance $name [get_property $port direction] \
            [pin_slack $leaves slack_max] [pin_slack $leaves slack_min]] \t]
    }
}
close $fh

# ----------------------------------------------------------------------------
# Core reset release
# ----------------------------------------------------------------------------
# Recovery and removal of every register, both levels, behind the core
# reset synchroniser's second stage
set release [get_cells -quiet u_reset/u_core_sync/second*]
set fh [open $out_dir/reset.tsv w]
if {[llength $release] == 1} {
    foreach {kind delay} {recovery max removal min} {
        set ends [find_timing_paths -from $release -path_delay $delay -path_group asynchronous \
            -group_path_count 1]
        if {[llength $ends]} {
            puts $fh "$kind\t[get_property [lindex $ends 0] slack]"
        }
    }
    report_checks -from $release -path_delay max -path_group asynchronous -digits 3 \
        -fields {fanout cap slew} > $out_dir/reset_recovery.rpt
}
close $fh
