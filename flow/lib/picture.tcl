# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================
# Runs in openroad, which needs QT_QPA_PLATFORM=offscreen on a machine
# without a display. The layout comes as DEF, since openroad cannot read the
# layout tool's database.

source flow/lib/kit.tcl
source flow/$::env(PICTURE_LEVEL)/setup.tcl

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
read_kit_lef $macros
if {[info exists partition]} {
    read_lef $views/$partition.lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The supply straps and their pins would hide the cells. Display controls
# other than one -display_option work only in the interactive window, whose
# image export fails off screen, so they are removed from the loaded copy.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Cells under about a pixel high are not drawn, so the picture is drawn with
# a cell row two pixels high at least and scaled down afterwards.
set block      [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set width      [expr {max($::env(PICTURE_WIDTH), int(ceil(2.0 * $die_width / $row_height)))}]
save_image -width $width $::env(PICTURE_PNG)
