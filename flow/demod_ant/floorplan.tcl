# ============================================================================
# floorplan.tcl : antenna partition outline, SRAM strips, pins, scan
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl
source flow/demod_ant/setup.tcl

set dir [stage_dir floorplan]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_kit_lef $macros
read_kit_liberty $macros
read_verilog $::env(BUILD_DIR)/synth/synth.v
link_design demod_ant
read_sdc constraints/demod_ant.func.sdc
read_kit_rc
dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Utilisation counts standard cells over the core less the SRAMs. Cell area
# is taken after the scan swap below, which adds about a tenth.
set db        [ord::get_db]
set cell_area 0.0
set srams     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area   [expr {[llength $srams] * $sram_width * $sram_height}]
lassign $sram_halo halo_x halo_y

# Core area for the target utilisation, then a 3:2 outline around it with
# the core margins: (aspect h - 2 mx)(h - 2 my) = core area.
set routed_area [expr {$cell_area * $area_growth}]
set core_need [expr {$routed_area / $utilisation + $sram_area}]
lassign $core_margin mx my
set b [expr {2 * $aspect * $my + 2 * $mx}]
set derived_height [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $mx * $my - $core_need))) / (2 * $aspect)}]

# Rows and sites fit the core exactly. The core takes the nearest whole
# number of rows, and then the width in whole sites that gives the core area
# (half a row of height would move utilisation by 0.4 points; a site of
# width moves it by less than 0.1).
foreach library [$db getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} {
        set site_width [expr {double([$site getWidth]) / $dbu}]
        set row_height [expr {double([$site getHeight]) / $dbu}]
    }
}
set derived_height [expr {$row_height * round(($derived_height - 2 * $my) / $row_height) + 2 * $my}]
set derived_width  [expr {$site_width * round($core_need / ($derived_height - 2 * $my) / $site_width) + 2 * $mx}]

proc outline_figures {width height} {
    upvar mx mx my my sram_width sram_width sram_height sram_height sram_area sram_area
    upvar halo_x halo_x halo_y halo_y cell_area cell_area routed_area routed_area
    upvar site_width site_width row_height row_height
    set core_width  [expr {$site_width * round(($width - 2 * $mx) / $site_width)}]
    set core_height [expr {$row_height * round(($height - 2 * $my) / $row_height)}]
    dict create \
        width       [expr {$core_width + 2 * $mx}] \
        height      [expr {$core_height + 2 * $my}] \
        die_area    [expr {($core_width + 2 * $mx) * ($core_height + 2 * $my)}] \
        core_width  $core_width \
        core_height $core_height \
        utilisation [expr {100 * $cell_area / ($core_width * $core_height - $sram_area)}] \
        routed_use  [expr {100 * $routed_area / ($core_width * $core_height - $sram_area)}] \
        gap         [expr {$core_width - 2 * $sram_width}] \
        band        [expr {$core_height - 2 * $sram_height - 2 * $halo_y}]
}

set derived [outline_figures $derived_width $derived_height]
set used    $derived
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    set outline $::env(OUTLINE)
}
if {[llength $outline] == 2} {
    set used [outline_figures {*}$outline]
}

set fh [open $dir/outline.rpt w]
puts $fh [format "%-34s %12.1f um2" "standard cells after scan swap" $cell_area]
puts $fh [format "%-34s %12.1f um2" "routed, at a growth of $area_growth" $routed_area]
puts $fh [format "%-34s %12.1f um2" "SRAMs, [llength $srams] of $sram_width x $sram_height um" $sram_area]
puts $fh [format "%-34s %12.1f um2" "core at [expr {100 * $utilisation}]% utilisation" $core_need]
puts $fh ""
puts $fh [format "%-34s %12s %12s" "" derived used]
foreach {key label unit} {
    width       "die width"                  um
    height      "die height"                 um
    die_area    "die area"                   um2
    core_width  "core width"                 um
    core_height "core height"                um
    utilisation "utilisation after scan swap"  %
    routed_use  "utilisation when routed"    %
    gap         "spine gap between SRAMs"    um
    band        "logic band between halos"   um
} {
    puts $fh [format "%-34s %12.2f %12.2f %s" $label [dict get $derived $key] [dict get $used $key] $unit]
}
set spine_gap_min [expr {[llength [port_names $spine_pins]] * $pin_track_pitch}]
puts $fh [format "%-34s %12.2f %12.2f um" "least spine gap for its pins" $spine_gap_min $spine_gap_min]
close $fh
puts [exec cat $dir/outline.rpt]

if {[dict get $used gap] < $spine_gap_min} {
    error "a core [dict get $used core_width] um wide leaves less than the $spine_gap_min um that the spine pins need between the SRAMs"
}

set width       [dict get $used width]
set height      [dict get $used height]
set core_width  [dict get $used core_width]
set core_height [dict get $used core_height]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
make_kit_tracks

# ----------------------------------------------------------------------------
# SRAM strips
# ----------------------------------------------------------------------------
# Two SRAMs on each long edge, flush with the core corners. Their pins are on
# the bottom edge of the macro, so the north strip stays R0 and the south
# (spine) strip is mirrored (MX); both then face the logic band.
set core_x0 $mx
set core_y0 $my
set core_x1 [expr {$mx + $core_width}]
set core_y1 [expr {$my + $core_height}]
set west_x  $core_x0
set east_x  [expr {$core_x1 - $sram_width}]
set north_y [expr {$core_y1 - $sram_height}]
set south_y $core_y0

proc on_grid {value} {
    expr {0.005 * round($value / 0.005)}
}

# SRAMs in name order: the first two on the spine side, west then east
set places [list \
    [list $west_x $south_y MX] \
    [list $east_x $south_y MX] \
    [list $west_x $north_y R0] \
    [list $east_x $north_y R0]]

foreach inst $srams place $places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Halos by cut rows, and a hard blockage over each SRAM and its halo
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $halo_x)}]
    set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $halo_y)}]
    set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $halo_x)}]
    set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $halo_y)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}
check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Gather, control, clock, reset and scan pins lie in the spine gap of the
# south edge. Samples enter on the west edge at the height of the band.

set spine_names  [port_names $spine_pins]
set sample_names [port_names $sample_pins]
set gap_x0  [expr {$west_x + $sram_width}]
set gap_x1  [expr {$east_x}]
set band_y0 [expr {$south_y + $sram_height + $halo_y}]
set band_y1 [expr {$north_y - $halo_y}]

set loose [llength [all_inputs]]
incr loose [llength [all_outputs]]
incr loose -[llength $spine_names]
incr loose -[llength $sample_names]
if {$loose} {
    error "$loose ports belong to no pin group"
}

set_io_pin_constraint -pin_names $spine_names  -region bottom:[format %.2f-%.2f $gap_x0 $gap_x1]
set_io_pin_constraint -pin_names $sample_names -region left:[format %.2f-%.2f $band_y0 $band_y1]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The swap comes before the power grid, which the kit's flow has seen break
# scan replacement.
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Fixed on the rows before any logic is placed, so that the placer works
# around them and a metal-only fix finds one within reach.
place_spare_clusters [spare_grid {*}$spare_pitch {}] $spare_cluster $spare_reach $spare_spacing

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/demod_ant/pdn.tcl

save_stage floorplan floorplan
report_design_area
