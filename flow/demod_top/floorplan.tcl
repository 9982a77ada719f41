# ============================================================================
# floorplan.tcl : top-level die, partitions, SRAMs and pins
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir floorplan]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are macros here, with the abstract and Liberty view that the
# partition flow writes.
read_kit_lef $macros
read_lef $views/$partition.lef
read_kit_liberty $macros
read_liberty $views/${partition}_slow.lib
read_verilog $::env(BUILD_DIR)/synth/synth.v
link_design demod_top

# Flip-flops become scan flip-flops ahead of the constraints, which name some
# of them, and ahead of the grid. Chains are stitched after global placement.
swap_scan_flops scan_en

read_sdc $synth_sdc
read_kit_rc
dont_use_cells

set block [ord::get_db_block]

proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# ----------------------------------------------------------------------------
# Die from the partition outline
# ----------------------------------------------------------------------------
# The partition's outline is read from its abstract, so a new outline moves
# the whole plan. Two columns of partitions stand either side of a 40 um
# channel, and two rows of them either side of the spine.
set master [[ord::get_db] findMaster $partition]
set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
set site_width 0.48
set row_height 3.78

set west_x      [snap $sample_margin $site_width]
set east_x      [snap [expr {$west_x + $width + $channel}] $site_width]
set die_width   [snap [expr {$east_x + $width + $edge_margin}] $site_width]
set core_x      [snap $core_margin $site_width]
set core_y      [snap $core_margin $row_height]

# The spine is planned 300 um high. It grows where the top's own cells and
# the SRAMs with their halos need more at the spine's utilisation. One empty
# row on each side keeps the rails off the partitions.
set cell_area 0.0
set sram_area 0.0
foreach instance [$block getInsts] {
    set cell [$instance getMaster]
    if {[$cell getName] eq $partition} continue
    if {[$cell isBlock]} {
        set sram_area [expr {$sram_area + ([microns [$cell getWidth]] + 2 * $sram_halo) * ([microns [$cell getHeight]] + 2 * $sram_halo)}]
        continue
    }
    set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set spine_need  [expr {($cell_area / $spine_use + $sram_area) / ($die_width - 2 * $core_x)}]
set spine_rows  [expr {int(ceil(max($spine_need, $spine_height) / $row_height)) + 2}]

set spine_y     [snap [expr {$edge_margin + $height}] $row_height]
set spine_top   [expr {$spine_y + $spine_rows * $row_height}]
set die_height  [snap [expr {$spine_top + $height + $edge_margin}] $row_height]
set centre_x    [expr {($west_x + $width + $east_x) / 2.0}]
set centre_y    [expr {($spine_y + $spine_top) / 2.0}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

puts [format "floorplan: partition %.2f x %.2f, channel %.2f, cells %.0f um2, SRAMs %.0f um2, spine %.2f high (%.2f needed), die %.2f x %.2f" \
    $width $height [expr {$east_x - $west_x - $width}] $cell_area $sram_area [expr {$spine_top - $spine_y}] $spine_need $die_width $die_height]

make_kit_tracks

# ----------------------------------------------------------------------------
# Rows in the spine only
# ----------------------------------------------------------------------------
# Cells belong to the spine. The margins and channels carry only wires, and
# the rows next to the partitions stay empty so that no rail meets their
# edge obstruction.
foreach row [$block getRows] {
    set row_y [microns [lindex [$row getOrigin] 1]]
    if {$row_y < $spine_y + $partition_halo || $row_y + $row_height > $spine_top - $partition_halo} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The north pair is placed as drawn and the south pair mirrored about the
# spine (MX), so every partition turns its south edge, with the gather,
# control, clock and scan pins, to the spine and keeps its samples west.
set north_y [expr {$spine_top}]
set south_y [expr {$spine_y - $height}]
set partition_places [dict create \
    u_ant0 [list $west_x $north_y R0] \
    u_ant1 [list $east_x $north_y R0] \
    u_ant2 [list $west_x $south_y MX] \
    u_ant3 [list $east_x $south_y MX]]

foreach instance [get_cells -filter "ref_name == $partition"] {
    set name [get_full_name $instance]
    lassign [dict get $partition_places $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The user table lies west of the spine's centre and the two tile-map banks
# east of it, their pins down towards the walker. The column between them
# stays free for the root clock gates and the wires between the spine's
# halves, and the east end keeps the most room for the output queue.
set sram_y [expr {$spine_y + [snap [expr {$sram_level * ($spine_top - $spine_y)}] $row_height]}]

set users [get_full_name [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"]]
set users_width [microns [[[$block findInst $users] getMaster] getWidth]]
set users_x [expr {floor(($centre_x - $centre_gap / 2.0 - $users_width) / $site_width) * $site_width}]
place_macro -macro_name $users -location [list $users_x $sram_y] -orientation R0 -exact

set map_left [expr {$centre_x + $centre_gap / 2.0}]
set banks [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_1P_256x16_c2_bm_bist"] {get_full_name $cell}]
foreach bank [lsort $banks] {
    set map_x [snap $map_left $site_width]
    place_macro -macro_name $bank -location [list $map_x $sram_y] -orientation R0 -exact
    set map_left [expr {$map_x + [microns [[[$block findInst $bank] getMaster] getWidth]] + $sram_gap}]
}

foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock] && [[$instance getMaster] getName] ne $partition} {
        $instance setPlacementStatus FIRM
    }
}

cut_rows -halo_width_x $sram_halo -halo_width_y $row_height

# The SRAM pins are all on the lower edge. A strip below each SRAM is kept
# free of cells so that its pins can be reached.
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock] || [[$instance getMaster] getName] eq $partition} continue
    set box [$instance getBBox]
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu $sram_halo]}] [$box xMax] [$box yMin]
}

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------
# One gate for each partition at the spine's centre, in a square of four
# cells that puts each gate on the side of its own partition.
set gate_sides {0 {-1 0} 1 {0 0} 2 {-1 -1} 3 {0 -1}}
set centre_row [expr {$spine_y + floor(($centre_y - $spine_y) / $row_height) * $row_height}]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set name [get_full_name $gate]
    if {![regexp {u_root_gate(\d)} $name -> index]} continue
    lassign [dict get $gate_sides $index] side_x side_y
    set gate_width [microns [[[$block findInst $name] getMaster] getWidth]]
    set x [expr {floor(($centre_x + $side_x * $gate_width) / $site_width) * $site_width}]
    set y [expr {$centre_row + $side_y * $row_height}]
    set orientation [expr {int(round(($y - $core_y) / $row_height)) % 2 ? "MX" : "R0"}]
    place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Samples, clock, reset and scan enter west and tiles leave east, all at the
# height of the spine. The register port comes in at the north edge over the
# channel between u_ant0 and u_ant1.
set spine_span "[expr {$spine_y + $row_height}]-[expr {$spine_top - $row_height}]"
set register_span "[expr {$centre_x - 60.0}]-[expr {$centre_x + 60.0}]"
set_io_pin_constraint -pin_names [get_ports $west_pins]  -region left:$spine_span
set_io_pin_constraint -pin_names [get_ports $east_pins]  -region right:$spine_span
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$register_span
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Fixed on the spine's rows before any logic is placed, on a regular grid
# and denser where release 1.1 placed the register file, the sequencer and
# the register port, which hold the error and status logic.
place_spare_clusters [spare_grid {*}$spare_pitch $spare_dense] $spare_cluster $spare_reach $spare_spacing

# The revision tie pairs sit together, fixed, where release 1.1 placed the
# register file's read path.
place_fixed_group {u_regfile/g_revision*} {*}$revision_place $spare_reach

# So do the ties of the reserved status and error bits, each kept with the
# one read input that a metal change reconnects; the layout's tie repair
# would otherwise merge them.
place_fixed_group {u_regfile/g_*_reserved*} {*}$revision_place $spare_reach

source flow/demod_top/pdn.tcl

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
check_macros
check_supplies {VDD VSS} -floorplanning

save_stage floorplan floorplan
