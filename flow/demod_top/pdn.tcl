# ============================================================================
# pdn.tcl : top-level power grid on TopMetal2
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
# Die grid
# ----------------------------------------------------------------------------
# TopMetal2 straps cross the whole die and end in pins on its east and west
# edges. The spine's rails reach them through TopMetal1 straps of its own,
# which stop at the spine so that TopMetal1 over the partitions is left to
# the partitions' grid and the top's signals.
define_pdn_grid -name die -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid die -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid die -layer TopMetal1 -width $spine_strap_width -pitch $spine_strap_pitch \
    -offset [expr {$spine_strap_pitch / 4.0}]
add_pdn_stripe -grid die -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid die -layers {Metal1 TopMetal1}
add_pdn_connect -grid die -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition brings its supply up to TopMetal1 pins, which the straps
# above join directly.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and
# carry the supply up to the spine's TopMetal1 straps.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_.*} -halo [list $sram_halo 0.0]
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
