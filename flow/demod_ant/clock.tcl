# ============================================================================
# clock.tcl : antenna partition clock tree and timing repair
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir clock]

load_stage_corners reset reset $macros constraints/demod_ant.func.sdc
set_routing_layers -signal $route_layers -clock Metal4-Metal5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clk   [$block findNet clk]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The SRAMs leave the register tree and get a short tap of their own from the
# clock port, so that they are clocked ahead of the registers. The early edge
# gives the read path slack and takes part of the SRAMs' input hold off the
# data paths. The write side has several nanoseconds to spare.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $dir/clock.cts.rpt

# ----------------------------------------------------------------------------
# SRAM tap
# ----------------------------------------------------------------------------
# One buffer at the clock pin drives a buffer in the band at each end, between
# the SRAM pair of that end.
proc place_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set tap_cell sg13g2_buf_8
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set sram_net [odb::dbNet_create $block sram_clk]
set root     [place_cell sram_tap_root $tap_cell \
    [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 8.0}]]
[$root findITerm A] connect $clk
[$root findITerm X] connect $sram_net

set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set sides {}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    dict lappend sides [expr {[$box xMin] < $core_middle ? "west" : "east"}] $iterm
}

dict for {side pins} $sides {
    set xs  [lmap iterm $pins {expr {[[$iterm getBBox] xMin]}}]
    set ys  [lmap iterm $pins {expr {[[$iterm getBBox] yMin]}}]
    set x   [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y   [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    set net [odb::dbNet_create $block sram_clk_$side]
    set tap [place_cell sram_tap_$side $tap_cell $x $y]
    [$tap findITerm A] connect $sram_net
    [$tap findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which only a built tree
# gives, so the constraints are read again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/demod_ant.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The gather outputs leave straight from their registers. Each output gets a
# buffer of its own so that the top's load never sits on a register, and
# each input one so that the top's wire never drives logic directly (run S07
# found scan_in[0] on a scan flip-flop with no buffer between).
buffer_ports -inputs -outputs

# Hold is repaired at both corners with margin, above all into the SRAMs'
# data and address pins.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -recover_power 100 -setup_margin $recovery_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $dir clock
report_clock_skew > $dir/clock.skew.rpt

set tree_report $dir/clock.tree.rpt
file delete $tree_report
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 >> $tree_report
    report_clock_skew -scenes $corner -digits 3 >> $tree_report
    foreach iterm $sram_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        report_arrival -scene $corner -digits 3 $pin >> $tree_report
    }
}

save_stage clock clock
