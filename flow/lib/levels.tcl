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
