# ============================================================================
# port_slack.tcl : the partition's own slack at each port, alone under its
#                  constraints, for one mode and corner
# ============================================================================
#
# Environment: BUDGET_MODE, BUDGET_CORNER, BUDGET_NETLIST, BUDGET_SPEF,
# BUDGET_OUT. Writes BUDGET_OUT/ports.tsv: port, direction, worst setup
# slack and worst hold slack of the paths through the port, each the worst
# slack of the leaf pins on the port's net, as the flat session counts it.

source flow/lib/kit.tcl

set mode    $::env(BUDGET_MODE)
set corner  $::env(BUDGET_CORNER)
set out_dir $::env(BUDGET_OUT)
file mkdir $out_dir

set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
read_kit_lef $macros
read_kit_liberty $macros $corner
read_verilog $::env(BUDGET_NETLIST)
link_design demod_ant
read_spef $::env(BUDGET_SPEF)

set ::clock_tree_built 1
read_sdc constraints/demod_ant.$mode.sdc
set_propagated_clock [all_clocks]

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
foreach port [get_ports *] {
    set name   [get_property $port name]
    set net    [get_nets -quiet $name]
    set leaves {}
    if {$net ne ""} {
        set leaves [get_pins -quiet -of_objects $net]
    }
    puts $fh [join [list $name [get_property $port direction] \
        [pin_slack $leaves slack_max] [pin_slack $leaves slack_min]] \t]
}
close $fh
puts "port_slack: $mode $corner, [llength [get_ports *]] ports"
