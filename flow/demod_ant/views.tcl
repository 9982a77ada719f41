# ============================================================================
# views.tcl : antenna partition abstract and timing view of one corner
# ============================================================================
# VIEWS_FROM names the saved database as STAGE/NAME (place/placed) and
# VIEW_CORNER the corner; each corner runs in a session of its own.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/demod_ant/setup.tcl

set dir    [stage_dir views]
set corner $::env(VIEW_CORNER)
lassign [split $::env(VIEWS_FROM) /] from_stage from_name

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------
# The driving cell of the inputs is taken out. The timing model would count
# that cell's delay into every arc, clock port included, and the top times
# its own drivers anyway.
set source_sdc constraints/demod_ant.func.sdc
set model_sdc  $dir/demod_ant.model.sdc
set fh [open $source_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $fh] \n] {^\s*set_driving_cell\s}]
close $fh
set fh [open $model_sdc w]
puts $fh [join $lines \n]
close $fh

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# A database with a clock tree is timed with propagated clocks, and port
# budgets then count from the tree's mean arrival.
set clocked [expr {$from_stage ni {floorplan global place}}]
set routed  [expr {$from_stage in {route eco final}}]

read_db $::env(BUILD_DIR)/$from_stage/$from_name.odb
set kit_corner [lindex [split $corner _] 0]
read_kit_liberty $macros $corner
read_kit_rc
set ::clock_tree_built $clocked
read_sdc $model_sdc
if {$clocked} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $dir/$corner.spef
    read_kit_spef $dir/$corner.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set corner_kind [lindex [split $corner _] 0]
write_timing_model -library_name demod_ant_$corner_kind -cell_name demod_ant \
    $dir/demod_ant_$corner_kind.lib

report_checks -path_delay max -digits 3 > $dir/demod_ant_$corner_kind.setup.rpt
report_checks -path_delay min -digits 3 > $dir/demod_ant_$corner_kind.hold.rpt

# The abstract does not depend on the corner and is written with the slow one.
if {$corner_kind eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/demod_ant.lef
}
