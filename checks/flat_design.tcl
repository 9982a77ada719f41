# ============================================================================
# flat_design.tcl : both levels linked flat with their parasitics
# ============================================================================

source flow/lib/kit.tcl

set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# Cell views, Liberty of one corner
# OpenROAD 26Q2 links this hierarchy too, but timed gth_phasor paths about
# 3 ns faster than OpenSTA and the timer of tools.mk, which agree. Compare
# another timer on such a path before trusting it here.
set srams {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_kit_lef $srams
read_kit_liberty $srams $corner

# Netlists, the partition as a module under each instance
read_verilog $::env(CHECK_ANT_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier demod_top

# Parasitics, each partition's file at its instance
read_spef $::env(CHECK_TOP_SPEF)
foreach instance {u_ant0 u_ant1 u_ant2 u_ant3} {
    read_spef -path $instance $::env(CHECK_ANT_SPEF)
}

# Constraints of the top with propagated clocks, so that port budgets count
# from the flat tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/demod_top.$mode.sdc
set_propagated_clock [all_clocks]
