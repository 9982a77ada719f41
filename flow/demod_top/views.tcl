# ============================================================================
# views.tcl : top-level abstract and timing view of one corner
# ============================================================================
# The views come from the database that VIEWS_DB names (the top after the
# release's metal-only change, else after its ECO). VIEW_CORNER names the
# corner; each corner runs in a session of its own.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/demod_top/setup.tcl

set dir    [stage_dir views]
set corner $::env(VIEW_CORNER)
set corner_kind [lindex [split $corner _] 0]

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------
# The driving cell of the inputs is taken out, because the timing model
# would count its delay into every arc and the chip times its own drivers.
set model_sdc $dir/demod_top.model.sdc
set fh [open $synth_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $fh] \n] {^\s*set_driving_cell\s}]
close $fh
set fh [open $model_sdc w]
puts $fh [join $lines \n]
close $fh

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
read_db $::env(VIEWS_DB)
set kit_corner [lindex [split $corner _] 0]
read_kit_liberty $macros $corner
read_liberty $views/${partition}_$corner_kind.lib
read_kit_rc
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/$corner.spef
read_kit_spef $dir/$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name demod_top_$corner_kind -cell_name demod_top \
    $dir/demod_top_$corner_kind.lib

report_checks -path_delay max -digits 3 > $dir/demod_top_$corner_kind.setup.rpt
report_checks -path_delay min -digits 3 > $dir/demod_top_$corner_kind.hold.rpt

# The abstract does not depend on the corner and is written with the slow one.
if {$corner_kind eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/demod_top.lef
}
