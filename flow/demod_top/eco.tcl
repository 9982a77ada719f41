# ============================================================================
# eco.tcl : top-level timing and limit repair on the routed database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/levels.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/reset_tree.tcl
source flow/demod_top/setup.tcl

set dir [stage_dir eco]

load_top_stage route final $macros $partition $views $synth_sdc
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/before.spef
read_kit_spef $dir/before.spef
report_stage $dir before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded with its master and place, so that the nets of new,
# resized and moved cells can be found afterwards and rerouted.
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
add_shift_mode $partition $views $macros $synth_sdc constraints/demod_top.shift.sdc $scan_in_hold_margin

# One round: repair, legalise the new and resized cells with the rest
# locked, so that the rest of the routing stands, destroy the wires of every
# net whose pins changed or moved, and route them again.
proc eco_round {round timing} {
    global placed_before block dir route_iterations limit_margin hold_margin setup_margin
    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    if {$timing} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin

    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name]
            && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name]
            && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $round: [dict size $touched] nets rerouted"
    global_route -end_incremental
    check_placement -verbose

    detailed_route -output_drc $dir/final.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $dir/final.antenna.rpt]
    if {$antennas > 0} {
        reset_tree_hold core_reset 0
        repair_antennas sg13g2_antennanp -ratio_margin 10
        reset_tree_hold core_reset 1
        detailed_route -output_drc $dir/final.drc.rpt -droute_end_iter $route_iterations -verbose 1
        set antennas [check_antennas -report_file $dir/final.antenna.rpt]
    }
    if {$antennas > 0} {
        error "$antennas nets break the antenna rules after the ECO"
    }

    # The placement that the next round starts from
    set placed_before [dict create]
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# Slew and load limits on the extracted wires. A net that the router
# rerouted can take a detour that no estimate foresaw: run S09 found a
# buffer's wire to the user table's A_ADDR[2] rerouted round the SRAM, at
# 2.1 ns of slew. Further rounds repair the limits on the extracted wires
# until none is broken.
proc limit_violations {} {
    extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
    write_spef $::dir/round.spef
    read_kit_spef $::dir/round.spef
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set count 0
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [lindex [split [string trim $line]] 0]
        set exempt 0
        foreach pattern $::limit_exempt_pins {
            if {[string match $pattern $pin]} {
                set exempt 1
            }
        }
        if {!$exempt} {
            incr count
        }
    }
    return $count
}

eco_round 1 1
set round 1
while {[set violations [limit_violations]] > 0} {
    if {$round >= $eco_rounds} {
        puts "eco: $violations limit violations left after $round rounds"
        break
    }
    incr round
    puts "eco: $violations limit violations on the extracted wires, round $round"
    eco_round $round 0
}

filler_placement $kit_fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Saved layout and timing
# ----------------------------------------------------------------------------
save_stage eco final

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $dir/final.spef
read_kit_spef $dir/final.spef
report_stage $dir final
reset_tree_report core_reset [reset_tree_root $reset_source] $dir/final.reset.rpt $::kit_corners
