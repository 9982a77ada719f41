# ============================================================================
# clock.tcl : top-level clock trees and repair after them
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/levels.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir clock]

load_top_stage reset reset $macros $partition $views $synth_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tree builder reads each partition's clock-pin-to-register insertion
# from its timing view and delays the top's own registers to match, so that
# both levels' registers are clocked at one arrival. The kit's fanout limit
# of 8 binds every level of the tree. rclk gets a tree of its own. The
# leaves aim at clock_max_slew.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers -max_slew $clock_max_slew
report_cts -out_file $dir/clock.cts.rpt

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree is built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree reports
# ----------------------------------------------------------------------------
# Latency with the partitions' own insertion counted in is the flat
# insertion from the clk port. Arrivals at the root gates and partition pins
# show the trunk, root gate and branch.
set tree_pins {}
foreach gate [lsort [lmap cell [get_cells -hierarchical u_root_gate*/u_cell] {get_full_name $cell}]] {
    lappend tree_pins $gate/CLK $gate/GCLK
}
foreach instance [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]] {
    lappend tree_pins $instance/clk
}

proc report_insertion {file} {
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {[get_property [get_property $pin instance] ref_name] eq $::partition
            || "clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set fh [open $file w]
    puts $fh [format "%-28s %12s %10s" "Pin (clk, late)" "Arrival (ns)" "Slew (ns)"]
    foreach pin $::tree_pins {
        set object [get_pins $pin]
        puts $fh [format "%-28s %12.3f %10.3f" $pin [get_property $object arrival_max_rise] [get_property $object slew_max_rise]]
    }
    puts $fh [format "%-28s %12.3f to %.3f, mean %.3f, %d pins" "Top registers and SRAMs" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    puts $fh ""
    close $fh
    foreach corner {slow fast} {
        report_clock_latency -include_internal_latency -scenes $corner -digits 3 >> $file
        report_clock_skew -scenes $corner -digits 3 >> $file
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both. Setup repair can
# leave a buffer over the fanout limit, so the limits are repaired between.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design
add_shift_mode $partition $views $macros $synth_sdc constraints/demod_top.shift.sdc $scan_in_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
report_stage $dir clock
report_insertion $dir/clock.tree.rpt
report_clock_skew -digits 3 > $dir/clock.skew.rpt

save_stage clock clock
