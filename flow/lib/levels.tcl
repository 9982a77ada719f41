# ============================================================================
# levels.tcl : partition views at the top level
# ============================================================================

# One timing view of the partition for each corner that read_kit_corners
# defined, named by the corner's first word.
proc read_partition_corners {partition views {corners {slow fast}}} {
    foreach corner $corners {
        read_liberty -corner $corner $views/${partition}_$corner.lib
    }
}

# A stage database of the top with the slow and fast corners loaded
proc load_top_stage {stage name macros partition views sdc} {
    read_db $::env(BUILD_DIR)/$stage/$name.odb
    read_kit_corners $macros
    read_partition_corners $partition $views
    read_sdc $sdc
    read_kit_rc
    dont_use_cells
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# The functional constraints hold the scan inputs constant, so the paths from
# them are timed only in the shift mode. This moves the functional
# constraints from the default mode into a mode of their own, adds the shift
# mode with scenes at the slow and fast corners, and leaves the functional
# mode as the mode of commands, so that hold repair sees both modes.
#
# In the shift mode the scan inputs' least delay is lowered by port_margin
# for the flow alone. Their budget counts from the mean clock arrival of the
# top's own registers; flat across both levels the partitions' registers
# move that mean by about 0.13 ns at the fast corner (runs/R18).
proc add_shift_mode {partition views macros func_sdc shift_sdc port_margin} {
    set_mode func
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $shift_sdc
    set_mode shift
    set_propagated_clock [all_clocks]
    foreach {corner full} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        lassign [split $full _] process voltage
        set libs [list $::kit_platform/lib/sg13g2_stdcell_$full.lib]
        foreach macro $macros {
            lappend libs [macro_corner_view $macro ${process}_$voltage]
        }
        lappend libs $views/${partition}_$corner.lib
        define_scene shift_$corner -mode shift -liberty $libs
    }
    set by_clock [dict create clk {} rclk {}]
    foreach port [get_ports -quiet scan_in*] {
        set name  [get_full_name $port]
        set chain [regsub {.*\[(\d+)\]$} $name {\1}]
        dict lappend by_clock [expr {$chain in $::register_chains ? "rclk" : "clk"}] $name
    }
    dict for {clock ports} $by_clock {
        if {[llength $ports]} {
            set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$port_margin}] [get_ports $ports]
        }
    }
    set_mode func
}
