# ============================================================================
# synth.tcl : synthesis of one level from its file list
# ============================================================================
# Run from the repository root: gatesyn tools/synth.tcl LEVEL FILE_LIST OUT_DIR

lassign $argv level file_list out_dir
source flow/$level/setup.tcl
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Kit and macros
# ----------------------------------------------------------------------------
# Cell views come from the kit's flow platform, as sign-off reads them. SRAM
# views come from the platform where it has them, else from the kit itself.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc macro_view {macro kind suffix} {
    foreach folder [list $::platform/$kind $::srams/$kind] {
        if {[file exists $folder/$macro$suffix]} {
            return $folder/$macro$suffix
        }
    }
    error "no $kind view of $macro"
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_view $macro lib _slow_1p08V_125C.lib]
}

# The technology LEF gives the wire model; without it the library's wire
# load model more than doubles the wires of a large IHP block.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_view $macro lef .lef]
}

# Scan twins stay out so that the scan swap after the floorplan sees plain
# flip-flops only. Clock gates come from the RTL's own wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its own flip-flop and polarity, so that
# the sign-off RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders, and logic is optimised across them. A level
# whose setup asks for it gets a netlist with its units as modules, so that
# its constraints name registers by the same path here and in layout.
# Otherwise the netlist is one module whose cell names begin with their
# unit's path (u_capture.count_reg). A hardened partition stays an instance
# of its macro either way, and layout and sign-off read the result flat.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
proc read_file_list {list_file} {
    set base [file dirname $list_file]
    set sources {}
    set fh [open $list_file]
    foreach line [split [read $fh] \n] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[file exists $word]} {
                lappend sources $word
            } elseif {[file exists $base/$word]} {
                lappend sources $base/$word
            } else {
                error "file list $list_file names a missing source: $word"
            }
        }
    }
    close $fh
    return $sources
}

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
# A partition is a macro of this level, timed by the slow view that its own
# flow writes. Until that view exists it is a black box with the ports of
# its source, and its paths are guessed.
if {[info exists partition]} {
    set partition_lef $views/$partition.lef
    set partition_lib $views/${partition}_slow.lib
    if {[file exists $partition_lib]} {
        read_liberty $partition_lib
        read_lef $partition_lef
    } else {
        read_rtl -blackbox $partition $partition_source
    }
}

# Wrappers that the file list leaves out are taken from the common folder.
read_rtl -top $level -library_dir rtl/common {*}[read_file_list $file_list]
set_reset_inputs $resets
read_sdc -read_dir /opt/signoff $synth_sdc

# Both cells of each tie pair of the ID's revision byte stay, the unread one
# too, so that a metal change can rewire a bit.
set revision_ties [get_cells -quiet -hierarchical {*g_revision*u_high *g_revision*u_low}]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
synthesize -stages $out_dir/stages

if {[info exists netlist_units] && $netlist_units} {
    write_netlist $out_dir/synth.v
} else {
    write_netlist -flat -paths $out_dir/synth.v
}
report_results > $out_dir/results.rpt
report_checks -path_count 10 > $out_dir/timing.rpt

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------
# Cell names keep the path of their unit (u_capture/count_reg), so the first
# level of the instance name gives the unit.
set counts [dict create]
set areas  [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} {
        set unit "(top)"
    }
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {[llength $lib_cell] == 1} {
        dict set areas $unit [expr {[dict get $areas $unit] + [get_property $lib_cell area]}]
    }
}

set fh [open $out_dir/cells_by_unit.rpt w]
puts $fh [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    puts $fh [format "%-24s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
puts $fh [format "%-24s %8d" total $total]
close $fh
