# ============================================================================
# metal_route.tcl : routing of an ECO's touched nets alone
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/spares.tcl
source flow/demod_top/setup.tcl

set out $::env(ECO_DIR)

# The session reads the patched DEF, not a database: the held nets' shapes
# are rewritten as special wires, which the routers leave in place and
# route around.
read_kit_lef $macros
read_lef $views/$partition.lef
read_def $out/patched.def

set block [ord::get_db_block]
set touched [dict create]
foreach name [split [string trim [exec cat $out/touched_nets.txt]] \n] {
    dict set touched $name 1
}

# ----------------------------------------------------------------------------
# Every other net held as special wires
# ----------------------------------------------------------------------------
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "[$net getName]: a block via is not held"
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            # A held shape stands only as an obstacle here, and the DEF of
            # this session wants special wires of even size: an odd side
            # grows by one manufacturing grid step (5 nm).
            set box [$shape getBox]
            set x1 [expr {[$box xMax] + 5 * (([$box xMax] - [$box xMin]) % 2)}]
            set y1 [expr {[$box yMax] + 5 * (([$box yMax] - [$box yMin]) % 2)}]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $x1 $y1 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal route: $held nets held, [dict size $touched] to route"

# The landings of spares and revision cells that the change does not take
# keep their obstructions, which the patched layout holds; the change's own
# went with their use. Routing over them left Metal2 shorts with the kept
# obstructions in the spliced layout (run record T03).

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A cell added to cure an antenna would change the base layers. A router
# hook (ECO_ROUTE_HOOK) may redefine this with its own way to cure them in
# metal alone.
proc eco_detailed_route {args} {
    detailed_route {*}$args
}
if {[info exists ::env(ECO_ROUTE_HOOK)] && $::env(ECO_ROUTE_HOOK) ne ""} {
    source $::env(ECO_ROUTE_HOOK)
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
eco_detailed_route -output_drc $out/route.drc.rpt -droute_end_iter $route_iterations -verbose 1

write_def $out/routed_touched.def
