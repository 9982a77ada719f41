# ============================================================================
# setup.tcl : top-level settings by flow stage
# ============================================================================

set partition  demod_ant
set views      build/$partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set views $::env(PARTITION_VIEWS)
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set macros           {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set synth_sdc        constraints/demod_top.func.sdc
set resets           {rst_n rrst_n}
set partition_source rtl/ant/demod_ant.sv

# The netlist keeps the units as modules, because the crossing exceptions
# name synchroniser registers by their path (u_regport_clk/u_req_sync/first),
# which synthesis resolves only in kept modules.
set netlist_units    1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_margin     10.0
set edge_margin     20.0
set sample_margin   40.0
set channel         40.0
set spine_height    300.0
# Row utilisation of the spine at the scan netlist's cell area; the routed
# spine comes to about 74% of its rows (doc/spec.rst, section 8.3)
set spine_use       0.65
set partition_halo  3.78
set sram_halo       10.0
set sram_level      0.45
set sram_gap        20.0
set centre_gap      40.0
set signal_layers   Metal2-TopMetal1
set pin_hor_layers  {Metal3}
set pin_ver_layers  {Metal2 Metal4}

# Pin groups by die edge
set west_pins       {smp* clk rst_n scan_*}
set east_pins       {tile_*}
set north_pins      {rclk rrst_n reg_*}

# Spare cells: one cluster at each point of a 160 x 180 um grid over the
# spine, and of a 150 um grid over the register file, sequencer and
# register port as release 1.1 placed them (run E02), moved to the nearest
# free rows within reach. Points nearer than the spacing to a placed
# cluster are dropped (doc/spec.rst, section 3.10). Every input is tied low,
# the flip-flops' clock and reset too; release 1.3's change took 30 buffers
# from 20 clusters (run record R27), hence two of the kit's drive-4 buffers
# and inverters in each cluster beside the smallest.
set spare_cluster {
    {sg13g2_sdfrbpq_1 2  sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_a21oi_1 2
     sg13g2_o21ai_1 2    sg13g2_inv_1 4    sg13g2_buf_2 2   sg13g2_buf_4 2
     sg13g2_inv_4 2      sg13g2_mux2_1 1   sg13g2_xor2_1 1}
}
set spare_pitch   {160.0 180.0}
set spare_dense   {{540.0 1020.0 1440.0 1440.0 150.0}}
set spare_reach   100.0
set spare_spacing 100.0
# The ID's revision tie pairs, by the register file (median of its cells in
# release 1.1, run E02)
set revision_place {1002.0 1308.0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.44
set spine_strap_width 2.2
set spine_strap_pitch 75.6
set top_strap_width   10.0
set top_strap_pitch   50.0
set sram_strap_width  2.8
set sram_strap_pitch  20.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
set port_buffer_cell sg13g2_buf_1
set target_slack     -0.48

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# The core reset's release runs from the output of its synchroniser's
# scan-mode select to every register and to the four partitions' rst_n pins,
# through a tree of at most eight loads a buffer (the kit's fanout limit)
# built by its own stage (doc/spec.rst, section 6).
set reset_source        {u_reset/u_core_sync/second* sg13g2_mux2_*}
set reset_fanout        8

# Each leaf keeps room for one more load, so that a metal change can take a
# spare flip-flop's reset from the nearest leaf (doc/spec.rst, section 3.10).
set reset_leaf_room     1
set reset_buffers       {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_cluster_size 8
set clock_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Slew that the tree aims at on the registers' clock pins, in ns: sign-off
# allows 150 ps at the typical corner, and leaves of eight loads (the kit's
# fanout limit) reach 120 ps with drive-4 buffers, where the libraries' own
# aim of 84 ps asked for drive-8 ones (runs/E09-release-1.7, section 2)
set clock_max_slew     0.120
set clock_layers       Metal4-TopMetal1
set hold_margin        0.03
# Setup repair aims this far above zero, so that the routed top keeps the
# +0.3 ns that the next metal change takes at sign-off, with 0.1 ns for the
# flow's estimate against sign-off's extraction (runs/R22).
set setup_margin       0.40
# The flow pads the paths from the scan inputs for this much more than the
# shift constraints ask (see add_shift_mode in flow/lib/levels.tcl).
set scan_in_hold_margin 0.15

# The slow corner's capacitance times 1.12 and the fast corner's times 0.88,
# as sign-off extracts them (flow/lib/kit.tcl, runs/R22)
set kit_scale_capacitance 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Worst setup or hold slack at global route below which detailed routing is
# not started, and the most passes of detailed routing
set route_slack_floor -0.10
set route_iterations  32
# Most rounds of repair and rerouting in the ECO while limits stay broken
set eco_rounds        3
# Pins whose Liberty limit no wire meets: the flow platform's view of the
# user table gives A_DOUT a capacitance limit of 6.4e-14 pF (a wrong unit).
# The constraints and sign-off hold them to the kit's 0.064 pF instead.
set limit_exempt_pins  {u_users/u_mem/A_DOUT*}

# Margin in percent that limit repair keeps below the slew and capacitance
# limits. Sign-off's slow corner takes the nominal extraction's capacitance
# times 1.12, which these stages do not see.
set limit_margin      20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains of the top's own flip-flops: scan_in[16] to [19] in clk, and
# scan_in[20] in rclk.
set core_chains     {16 17 18 19}
set register_chains {20}
