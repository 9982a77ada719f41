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
# Each clock has chains of its own, cut by x and run as snakes over bands
# of rows. No chain may end on a synchroniser's first stage.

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
stitch_flops $core_flops $core_chains {scan_in[%d]} {scan_out[%d]}
stitch_flops $register_flops $register_chains {scan_in[%d]} {scan_out[%d]}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port but the clocks gets a buffer of its own, which later repairs
# keep. buffer_ports leaves out inputs under case analysis, the chains take
# over the scan outputs, and timing-driven placement took 32 of the register
# port's input buffers out again, so the missing ones are added here.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return NULL
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in {clk rclk}
        || [llength [[$bterm getNet] getITerms]] == 0 || [port_buffer $bterm] ne "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -load_pins [get_ports $name] -buffer_cell $port_buffer_cell \
            -buffer_name port_buffer -net_name port_net
    }
    incr added
}
foreach bterm [$block getBTerms] {
    set inst [port_buffer $bterm]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
puts "global: $added port buffers added after placement"

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies {VDD VSS} -floorplanning

save_stage global global
report_stage $dir global
