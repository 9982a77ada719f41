# ============================================================================
# clock_tree.tcl : flat clock arrival at every register of clk
# ============================================================================

source checks/flat_design.tcl

# The clock gate that feeds a clock net, through buffers and inverters, or
# "free" for the net of the clock port; remembered by net.
proc branch_of_net {net} {
    if {[info exists ::branch($net)]} {
        return $::branch($net)
    }
    set branch free
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set cell   [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {[string match *lgcp* $master]} {
            set branch [get_full_name $cell]
        } else {
            set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] == 1} {
                set branch [branch_of_net [get_full_name [get_nets -of_objects $inputs]]]
            }
        }
    }
    set ::branch($net) $branch
    return $branch
}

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
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [branch_of_net [get_full_name [get_nets -of_objects $pin]]]] \t]
}
close $fh

report_clock_latency -clocks clk -digits 3 > $out_dir/latency.rpt

# Each clock gate's delay from its clock pin to its gated clock
set fh [open $out_dir/gates.tsv w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ *lgcp*" *] {
    set name [get_full_name $cell]
    if {[regexp {^u_ant[0-3]/} $name]} {
        continue
    }
    puts $fh [join [list $name [get_property [get_pins $name/CLK] arrival_max_rise] \
        [get_property [get_pins $name/GCLK] arrival_max_rise]] \t]
}
close $fh
