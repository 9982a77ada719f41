# ============================================================================
# setup.tcl : antenna partition settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set macros    {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set synth_sdc constraints/demod_ant.func.sdc
set resets    {rst_n}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilisation      0.52
set aspect           1.5
set core_margin      {3.84 3.78}
set sram_halo        {5.0 10.0}
set route_layers     Metal2-Metal5

# The pins of the spine gap sit on the two vertical layers at two tracks'
# pitch, so the gap between the spine-side SRAMs must be at least
# pins x track pitch wide.
set pin_track_pitch  0.48

# The outline is derived for 52% utilisation on the routed layout, at 3:2.
# The routed standard-cell area is the area after the scan swap times the
# growth that the flow added in run S03: 185,709.3 um2 routed over
# 166,454.9 um2 after the scan swap (placement repair, the clock tree, tie
# cells, hold buffers, antenna diodes and port buffers; runs/R15).
# An outline written here as {width height} in um takes precedence. The
# outline is held at the one fixed at RTL freeze (run R15), because the
# derivation moves it by a site when the netlist's area changes.
set area_growth      1.1157
set outline          {1463.04 979.02}

# Spare cells: at each point of a 220 x 200 um grid that has free rows
# within reach (the band's and the spine gap's), a cluster of 161.5 um2 with
# a flip-flop and one of 112.5 um2 without, in turn. Every input is tied
# low, the flip-flops' clock and reset too, so that no clock tree reaches a
# cluster (doc/spec.rst, section 3.10).
set spare_cluster {
    {sg13g2_sdfrbpq_1 1  sg13g2_nand2_1 2  sg13g2_nor2_1 1  sg13g2_a21oi_1 1
     sg13g2_o21ai_1 1    sg13g2_inv_1 2    sg13g2_buf_1 1   sg13g2_mux2_1 1}
    {sg13g2_nand2_1 2    sg13g2_nor2_1 1   sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
     sg13g2_inv_1 2      sg13g2_buf_1 1    sg13g2_mux2_1 1  sg13g2_xor2_1 1}
}
set spare_pitch   {220.0 200.0}
set spare_reach   150.0
set spare_spacing 150.0

# Pin groups by edge. The spine-facing edge is the south edge, since the
# south pair of partitions is placed mirrored.
set spine_pins       {clk rst_n scan_en scan_mode scan_in* scan_out* gth_* ctl_*}
set sample_pins      {smp_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.44
set top_strap_width  4.0
set top_strap_pitch  75.6
set strap_layer      Metal5
set sram_strap_width 2.8
set sram_strap_pitch 40.32
set supply_voltage   1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.65
set scan_chains      4
set target_slack     -0.48

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# The reset from the rst_n port reaches every register through a tree of
# at most eight loads a buffer (the kit's fanout limit), built by its own
# stage as at the top (doc/spec.rst, section 6).
set reset_source        rst_n
set reset_fanout        8

# Each leaf keeps room for one more load, so that a metal change can take a
# spare flip-flop's reset from the nearest leaf (doc/spec.rst, section 3.10).
set reset_leaf_room     1
set reset_buffers       {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaves take eight registers within a span of up to 300 um. The tree's own
# span limit split them to four on release 1.8's placement, with 125 more
# buffers and 0.2 mW more each partition at full load.
set clock_cluster_size     8
set clock_cluster_diameter 300.0
set hold_margin            0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Worst setup slack on global-route estimates below which setup is repaired
# before detailed routing
set route_setup_floor  -0.05

# Setup slack that power and area recovery leaves on every path it touches,
# on the estimates of the clock and route stages and on the extracted layout
# of the ECO stage. The estimates read the worst paths 0.8 to 1.5 ns slower
# than the extracted layout does (runs/R29).
set recovery_margin     0.30
set eco_recovery_margin 0.60

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's corner capacitance, as at the top (flow/lib/kit.tcl), with the
# partition's own extraction ratio. The flow's extraction adds a nearly
# fixed 0.15 to 0.36 fF to each net, so its median net ratio (1.0655, 0.939
# applied) is set by short nets and left the slow setup 52 ps optimistic on
# release 1.1's partition. The ratio is therefore taken over the nets of the
# 100 worst setup paths, which carry the delay (runs/R24).
set kit_scale_capacitance 1
set kit_extraction_ratio  0.954
