# ============================================================================
# checks.tcl : gates that stop a stage
# ============================================================================

# Every endpoint timed, every clock pin clocked, no loop. A register clock
# pin or endpoint that a tie cell holds at a constant (a spare flip-flop)
# never switches and needs no clock, as sign-off judges it too.
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set kept {}
    set header {}
    set names {}
    foreach line [concat [split $text \n] {{}}] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set pins [get_pins -quiet $name]
            if {[llength $pins] == 1 && [sta::pin_sim_logic_value $pins] in {0 1}} continue
            lappend names $name
            continue
        }
        if {$header ne {} && [llength $names]} {
            lappend kept $header {*}[lmap name $names {string cat "  " $name}]
        }
        set header [string trim $line]
        set names {}
        if {$header ne {} && ![string match "Warning: There * pin*" $header]
                && ![string match "Warning: There * endpoint*" $header]} {
            lappend kept $header
            set header {}
        }
    }
    if {[llength $kept]} {
        puts [join $kept \n]
        error "constraints leave parts of the design untimed"
    }
}

# Each macro placed and fixed, inside the core, on the manufacturing grid,
# overlapping no other macro
proc check_macros {} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core   [$block getCoreArea]
    set faults {}
    set boxes  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges ox0 oy0 ox1 oy1
            lassign $edges x0 y0 x1 y1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $edges
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "illegal macro placement"
    }
}

# Every supply pin of every instance on a supply net, and each supply net
# one connected grid that reaches its block pins
proc check_supplies {nets {options {}}} {
    set block  [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults supply pins are unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net {*}$options
    }
}
