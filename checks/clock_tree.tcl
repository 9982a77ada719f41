# ============================================================================
# clock_tree.tcl : flat clock arrival at every register of clk
# ============================================================================

source checks/flat_design.tcl

set fh [open $out_dir/arrivals.tsv w]
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind register
    if {[string match RM_* $master]} {
        set kind macro
    } elseif {[string match *lgcp* $master]} {
        set kind gate
    }
    puts $fh [join [list [get_full_name $pin] $kind \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $fh

report_clock_latency -clocks clk -digits 3 > $out_dir/latency.rpt
