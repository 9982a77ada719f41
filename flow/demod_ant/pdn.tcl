# ============================================================================
# pdn.tcl : antenna partition power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on Metal1 and straps on TopMetal1, which become the block pins that
# the top's TopMetal2 grid lands on. Metal5 stays free for signals over the
# logic band.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and the core
# grid never reaches them. Metal5 stripes across each SRAM join those pins to
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe  -grid sram -layer $strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer TopMetal1]

pdngen
