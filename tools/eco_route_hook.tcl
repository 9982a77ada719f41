# ============================================================================
# eco_route_hook.tcl : detailed routing of a metal-only ECO
# ============================================================================

# The router's own antenna cure inserts diode cells, which a metal-only
# change can't take; -bridge_antennas cures them with metal bridges alone.
proc eco_detailed_route {args} {
    detailed_route {*}$args -bridge_antennas
}
