# ============================================================================
# metal_eco.tcl : patch of the routed top onto its spare cells
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/levels.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl
source flow/demod_top/setup.tcl

set out $::env(ECO_DIR)
file mkdir $out

# The routed base, as a database beside its DEF
read_db [file rootname $::env(ECO_BASE)].odb
read_kit_corners $macros
read_partition_corners $partition $views
read_sdc $synth_sdc
read_kit_rc
dont_use_cells
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base layers before the patch
# ----------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set touched [dict create]
set outputs [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Spares and their tie nets are dont-touch against the flow's repairs, which
# also bars a change of their connections here.
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the patch names $name, which the routed top does not hold"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

# A spare's output gets a net of its own. The one-track obstruction that
# kept its landing free goes with it, since the router's check reads an
# obstruction over a wire as a short.
proc eco_use {name pin} {
    set iterm [[instance $name] findITerm $pin]
    set net [odb::dbNet_create $::block eco_$name]
    $iterm connect $net
    dict set ::outputs $name $net
    touch $net

    set pin_box [$iterm getBBox]
    set cell_box [[instance $name] getBBox]
    set freed 0
    foreach obstruction [$::block getObstructions] {
        set area [$obstruction getBBox]
        if {[[$area getTechLayer] getName] ne $::spare_pin_layer} continue
        if {[boxes_meet $area $pin_box] && [boxes_meet $area $cell_box]} {
            odb::dbObstruction_destroy $obstruction
            incr freed
        }
    }
    if {!$freed} {
        error "$name/$pin has no landing obstruction to take away"
    }
}

proc boxes_meet {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# A source is the net on its driving pin or port. The plan gives a new
# register's clock and reset as the leaf nets of their trees.
proc source_net {inst_name pin kind args} {
    switch $kind {
        driven {
            lassign $args driver driver_pin
            set net [[[instance $driver] findITerm $driver_pin] getNet]
            if {$net eq "NULL"} {
                error "$driver/$driver_pin drives no net in the routed top"
            }
            return $net
        }
        port {
            set port [$::block findBTerm [lindex $args 0]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "the routed top has no port [lindex $args 0]"
            }
            return [$port getNet]
        }
        new   { return [dict get $::outputs [lindex $args 0]] }
        const { error "$inst_name/$pin: a constant input is not planned for" }
        default { error "$inst_name/$pin: unknown source $kind" }
    }
}

proc eco_connect {inst_name pin kind args} {
    set iterm [[instance $inst_name] findITerm $pin]
    set net [source_net $inst_name $pin $kind {*}$args]
    touch [$iterm getNet]
    $iterm disconnect

    # A leaf of the reset tree is dont-touch for the layout's repairs.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
}

# A revision bit moves its loads to the other cell of its tie pair.
proc eco_retie {from to} {
    set old [[lindex [[instance $from] getITerms] [tie_pin [instance $from]]] getNet]
    set to_inst [instance $to]
    set to_iterm [lindex [$to_inst getITerms] [tie_pin $to_inst]]
    set new [$to_iterm getNet]
    if {$new eq "NULL"} {
        set new [odb::dbNet_create $::block eco_$to]
        $to_iterm connect $new
    }
    foreach iterm [$old getITerms] {
        if {[$iterm getInst] ne [instance $from]} {
            $iterm disconnect
            $iterm connect $new
        }
    }
    touch $old
    touch $new

    # The obstruction that kept the cell's output clear goes with its use
    set box [$to_inst getBBox]
    foreach obstruction [$::block getObstructions] {
        set area [$obstruction getBBox]
        if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax]
            && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}

proc tie_pin {inst} {
    set index 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $index
        }
        incr index
    }
    error "[$inst getName] has no signal pin"
}

# A spare flip-flop taken as a register is renamed after it. Names are no
# part of the masks; the list lets the comparison with the base follow them.
set renamed {}
proc eco_rename {name register} {
    set inst [instance $name]
    $inst rename $register
    lappend ::renamed "$name $register"
}

source $::env(ECO_PLAN)

set fh [open $out/renamed.txt w]
puts $fh [join $renamed \n]
close $fh

# ----------------------------------------------------------------------------
# Estimate before routing
# ----------------------------------------------------------------------------
# Every path through the patch, and every pin that it drives or loads, on
# wires estimated from placement. Routing costs some of this slack, so the
# stage stops short of the margins below.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.5}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set patch_outputs {}
dict for {name net} $outputs {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        foreach pair $renamed {
            if {[lindex $pair 0] eq $name} {
                set inst [$block findInst [lindex $pair 1]]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend patch_outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        }
    }
}
set patch_outputs [lsort -unique [concat {*}$patch_outputs]]

report_checks -path_delay max -through $patch_outputs -group_path_count 10 -corner slow \
    -fields {slew capacitance fanout} -digits 3 > $out/estimate.setup.rpt
report_checks -path_delay min -through $patch_outputs -group_path_count 10 -corner fast \
    -digits 3 > $out/estimate.hold.rpt
set setup_slack 1e30
foreach path [find_timing_paths -path_delay max -through $patch_outputs -group_path_count 1000 -corner slow] {
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
}
set hold_slack 1e30
foreach path [find_timing_paths -path_delay min -through $patch_outputs -group_path_count 1000 -corner fast] {
    set hold_slack [expr {min($hold_slack, [get_property $path slack])}]
}

# Limits on the touched nets. The router detours around the held wires (a
# 225 um connection came out at 878 um in the first plan), so the estimate
# holds slew to a share of the kit's limit.
set slew_share [expr {[info exists ::env(ECO_SLEW_SHARE)] ? $::env(ECO_SLEW_SHARE) : 0.5}]
set fh [open $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $fh] -> kit_max_slew
close $fh
set_max_transition [expr {$slew_share * $kit_max_slew}] [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/estimate.limits.rpt
set touched_pins [dict create]
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        dict set touched_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    dict set touched_pins [$net getName] 1
}
set limit_faults {}
foreach line [split [exec cat $out/estimate.limits.rpt] \n] {
    set word [lindex $line 0]
    if {$word ne "" && [dict exists $touched_pins $word]} {
        lappend limit_faults $line
    }
}

set fh [open $out/estimate.rpt w]
puts $fh [format "%-24s %10.3f ns (margin %.3f)" setup_slack_slow $setup_slack $setup_margin]
puts $fh [format "%-24s %10.3f ns (margin %.3f)" hold_slack_fast $hold_slack $hold_margin]
puts $fh [format "%-24s %10d (slew at most %.3f ns)" limit_faults [llength $limit_faults] [expr {$slew_share * $kit_max_slew}]]
foreach line $limit_faults {
    puts $fh "  $line"
}
close $fh
puts [exec cat $out/estimate.rpt]
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $limit_faults]} {
    error "the patch's estimate misses its margins or limits ($out/estimate.rpt)"
}

# ----------------------------------------------------------------------------
# Patched layout, touched nets unrouted
# ----------------------------------------------------------------------------
# The router rips up neighbours to make room, so the touched nets are routed
# in a session of their own in which every other wire is held as a special
# wire (metal_route.tcl), and their wiring is spliced back into this DEF.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set fh [open $out/touched_nets.txt w]
puts $fh [join [lsort [dict keys $touched]] \n]
close $fh

set changed 0
set new_names [dict create]
foreach pair $renamed {
    dict set new_names [lindex $pair 1] [lindex $pair 0]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} {
        set name [dict get $new_names $name]
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        puts "metal eco: cell $name changed"
        incr changed
    }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
    error "the patch changed $changed cells of the base layers"
}

write_def $out/patched.def
puts "metal eco: [dict size $touched] nets to route again"
