# ============================================================================
# idle_power.tcl : flat power of one window of the workload dump
# ============================================================================

source checks/flat_design.tcl

read_vcd -scope $::env(CHECK_VCD_SCOPE) -nets \
    -begin_time $::env(CHECK_BEGIN) -end_time $::env(CHECK_END) $::env(CHECK_VCD)
report_activity_annotation > $out_dir/annotation.rpt
report_power > $out_dir/power.rpt
report_power -format json > $out_dir/power.json
report_power -highest_power_instances 40 > $out_dir/instances.rpt

# Power by level: every leaf of the four partitions, and every SRAM
report_power -instances [get_cells {u_ant0 u_ant1 u_ant2 u_ant3}] -format json > $out_dir/partitions.json
report_power -instances [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] -format json > $out_dir/srams.json

# Spare cells and their tie-offs at both levels
report_power -instances [get_cells -hierarchical spare_*] -format json > $out_dir/spares.json

# Cells of a metal-only change, a taken flip-flop under its register's name
if {[info exists ::env(CHECK_CHANGE_CELLS)]} {
    set fh [open $::env(CHECK_CHANGE_CELLS)]
    set names [split [string trim [read $fh]] \n]
    close $fh
    report_power -instances [get_cells $names] -format json > $out_dir/change.json
}

# Power of the top's own cells by clock branch: each register and clock gate
# counts to the branch of its clock pin, each clock buffer to the branch of
# the net it drives; the rest of the logic stands apart. A branch is named by
# the clock gate that feeds it, or free.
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

set clocked [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_nets -of_objects $pin]]
}
set fh [open $out_dir/branches.tsv w]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[regexp {^u_ant[0-3]/} $name]} {
        continue
    }
    set master [get_property $inst ref_name]
    if {[string match RM_* $master]} {
        continue
    }
    set group logic
    if {[dict exists $clocked $name]} {
        set group [branch_of_net [dict get $clocked $name]]
    } elseif {[string match *lgcp* $master]} {
        set group [branch_of_net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]]
    } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
        set out [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if {[llength $out] == 1} {
            set group [branch_of_net [get_full_name [get_nets -of_objects $out]]]
        }
    }
    puts $fh [join [list $name $master $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $fh
