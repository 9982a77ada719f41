# ============================================================================
# stage.tcl : loading and saving stage databases
# ============================================================================

# Each stage lives in BUILD_DIR/STAGE and starts from the previous stage's
# database. Liberty and constraints are not kept in the database.
proc load_stage {stage name macros sdc} {
    read_db $::env(BUILD_DIR)/$stage/$name.odb
    read_kit_liberty $macros
    read_sdc $sdc
    read_kit_rc
    dont_use_cells
}

proc save_stage {stage name} {
    set dir [stage_dir $stage]
    write_db      $dir/$name.odb
    write_def     $dir/$name.def
    write_verilog $dir/$name.v
}

proc stage_dir {stage} {
    set dir $::env(BUILD_DIR)/$stage
    file mkdir $dir
    return $dir
}

# The same with the slow and fast corners loaded together
proc load_stage_corners {stage name macros sdc} {
    read_db $::env(BUILD_DIR)/$stage/$name.odb
    read_kit_corners $macros
    read_sdc $sdc
    read_kit_rc
    dont_use_cells
}
