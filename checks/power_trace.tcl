# ============================================================================
# power_trace.tcl : power of every leaf cell of the top, one window
# ============================================================================
# The flat design of the idle-power check, annotated either from the
# workload dump (TRACE_ACTIVITY=vcd, with CHECK_VCD and the window; the
# check's timer only) or from an activity file in the form of sign-off's
# (TRACE_ACTIVITY=FILE). Runs in the check's timer and in the open timer that
# sign-off uses; both take the same script.

source checks/flat_design.tcl

if {$::env(TRACE_ACTIVITY) eq "vcd"} {
    read_vcd -scope $::env(CHECK_VCD_SCOPE) -nets \
        -begin_time $::env(CHECK_BEGIN) -end_time $::env(CHECK_END) $::env(CHECK_VCD)
} else {
    # Sign-off's file sets each pin through two setters that only the open
    # timer has; elsewhere they are written with set_power_activity, whose
    # density counts in transitions a nanosecond.
    namespace eval ::so {}
    if {[info commands ::sta::set_power_pin_activity] eq ""} {
        proc ::sta::set_power_pin_activity {pin density duty} {
            set_power_activity -pins [get_full_name $pin] -density [expr {$density * 1e-9}] -duty $duty
        }
        proc ::sta::set_power_input_port_activity {port density duty} {
            set_power_activity -input_ports [get_full_name $port] -density [expr {$density * 1e-9}] -duty $duty
        }
    }
    source $::env(TRACE_ACTIVITY)
}
report_activity_annotation > $out_dir/annotation.rpt

# The activity of every pin and port of the top's own cells, in the form of
# sign-off's file (transitions a second and duty), for the open timer
if {[info exists ::env(TRACE_EXPORT)]} {
    set fh [open $::env(TRACE_EXPORT) w]
    foreach object [concat [get_ports *] [get_pins -hierarchical *]] {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[regexp {^u_ant[0-3]\.} $name]} {
            continue
        }
        lassign [get_property $object activity] density duty
        puts $fh [format {set "::so::activity(%s)" {%s %s}} [string map {[ \\[ ] \\] $ \\$} $name] $density $duty]
    }
    puts $fh {foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}}
    close $fh
}

set fh [open $out_dir/instances.tsv w]
puts $fh "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[regexp {^u_ant[0-3]/} $name]} {
        continue
    }
    puts $fh [join [list $name [get_property $inst ref_name] \
        {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
}
close $fh
set fh [open $out_dir/clock.txt w]
foreach port {clk rclk} {
    puts $fh "$port [get_property [get_ports $port] activity]"
}
close $fh
