# ============================================================================
# metal_report.tcl : timing of a metal-only ECO's layout
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/levels.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set out $::env(ECO_DIR)

read_kit_lef $macros
read_lef $views/$partition.lef
read_def $out/final.def
read_kit_corners $macros
read_partition_corners $partition $views
read_sdc $synth_sdc
read_kit_rc
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]

write_verilog $out/final.v
write_db $out/final.odb
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/final.spef
read_kit_spef $out/final.spef
report_stage $out final
