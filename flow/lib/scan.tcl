# ============================================================================
# scan.tcl : scan flip-flop swap and stitching by location
# ============================================================================

# Plain flip-flops of the kit and their scan twins, pin for pin alike but for
# SCD and SCE.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_twin {master_name} {
    if {[dict exists $::scan_twins $master_name]} {
        return [dict get $::scan_twins $master_name]
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Every flip-flop becomes its scan twin with SCE on the scan enable port.
# The twin has two pins more, so the instance is made anew under its own name
# with its nets. Until the chains are stitched each SCD reads its own Q, so
# that no input floats.
proc swap_scan_flops {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [port_net $block $enable_port]
    set count  0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name  [$inst getName]
        set nets  {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        [$scan findITerm SCD] connect [output_net $scan Q]
        incr count
    }
    puts "scan: $count flip-flops swapped for their scan twins"
    return $count
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Hands an output port to the given net. The constant that drove it in the
# RTL, a tie cell behind a buffer, goes once it drives nothing else.
proc move_port_to_net {block port_name net} {
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
        remove_unloaded_net $old
    }
}

proc remove_unloaded_net {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded_net $input
        }
    }
}

# Cuts the scan flip-flops into equal chains by x, then orders each chain as
# a column snake over rows of the given height. A chain must not end on a
# synchroniser's first stage, or its scan output would cross clock domains
# unsynchronised in the layout's timing view.
proc stitch_scan_chains {chains in_format out_format {band 50.0} {avoid_last {*sync*first*}}} {
    set indexes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend indexes $chain
    }
    stitch_flops [scan_flops [ord::get_db_block]] $indexes $in_format $out_format $band $avoid_last
}

# The same for a given set of flip-flops, whose chains take the scan ports
# of the given indexes in turn.
proc stitch_flops {flops indexes in_format out_format {band 50.0} {avoid_last {*sync*first*}}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
    set placed [lsort -real -index 0 $placed]
    set total  [llength $placed]
    set chains [llength $indexes]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set order {}
        foreach flop [lrange $placed $first $last] {
            lassign $flop x y inst
            set row [expr {int($y / $band)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend order [list $row $key $inst]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $order]] {lindex $item 2}]

        for {set turn 0} {$turn < [llength $order]} {incr turn} {
            if {![string match $avoid_last [[lindex $order end] getName]]} {
                break
            }
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }

        set index    [lindex $indexes $chain]
        set previous [port_net $block [format $in_format $index]]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
        }
        move_port_to_net $block [format $out_format $index] $previous
        puts "scan: chain $index holds [llength $order] flip-flops"
    }
}
