# ============================================================================
# global.tcl : top-level global placement and scan stitching
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir global]

read_liberty $views/${partition}_slow.lib
load_stage floorplan floorplan $macros $synth_sdc
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each clock has chains of its own. Flip-flops are cut into chains by x and
# each chain runs as a snake over bands of rows. No chain may end on a
# synchroniser's first stage.
proc stitch_chains {flops indexes {band 50.0}} {
    set block  [ord::get_db_block]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
    set placed [lsort -real -index 0 $placed]
    set total  [llength $placed]
    set chains [llength $indexes]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set order {}
        foreach item [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]] {
            lassign $item x y inst
            set row [expr {int($y / $band)}]
            lappend order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $order]] {lindex $item 2}]
        for {set turn 0} {$turn < [llength $order]} {incr turn} {
            if {![string match {*sync.first*} [[lindex $order end] getName]]} {
                break
            }
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }

        set index    [lindex $indexes $chain]
        set previous [port_net $block "scan_in\[$index\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
        }
        move_port_to_net $block "scan_out\[$index\]" $previous
        puts "scan: chain $index holds [llength $order] flip-flops"
    }
}

# Before the tree, every rclk flip-flop hangs on the rclk port's own net.
set block [ord::get_db_block]
set register_clock [[$block findBTerm rclk] getNet]
set core_flops     {}
set register_flops {}
foreach inst [scan_flops $block] {
    if {[[$inst findITerm CLK] getNet] eq $register_clock} {
        lappend register_flops $inst
    } else {
        lappend core_flops $inst
    }
}
stitch_chains $core_flops $core_chains
stitch_chains $register_flops $register_chains

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies {VDD VSS} -floorplanning

save_stage global global
report_stage $dir global
