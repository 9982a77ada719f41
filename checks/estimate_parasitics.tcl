# ============================================================================
# estimate_parasitics.tcl : SPEF and netlist of a saved stage
# ============================================================================

source flow/lib/kit.tcl

set level   $::env(CHECK_LEVEL)
set macros  $::env(CHECK_MACROS)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

read_kit_liberty $macros
if {[info exists ::env(CHECK_PARTITION_LIBS)]} {
    foreach lib $::env(CHECK_PARTITION_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(CHECK_DB)
read_kit_rc

# One file serves every corner. A routed database (after routing or its
# ECO) is extracted, any other is estimated from its placement.
if {[regexp {/(route|eco)/} $::env(CHECK_DB)]} {
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $out_dir/$level.spef
} else {
    estimate_parasitics -placement -spef_file $out_dir/$level.spef
}
write_verilog $out_dir/$level.v
