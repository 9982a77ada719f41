# ============================================================================
# reset_tree.tcl : planned buffer tree of a reset release
# ============================================================================

# ----------------------------------------------------------------------------
# Root and sinks
# ----------------------------------------------------------------------------
# The tree's buffers are the kit's plain buffers. Fixed or dont-touch
# buffers (port buffers, spares) end a walk as sinks.
proc reset_tree_is_buffer {inst {planned 0}} {
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        return 0
    }
    if {$planned} {
        return 1
    }
    return [expr {![$inst isDoNotTouch] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
}

proc reset_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A source is a port, or a register followed by the scan-mode select that
# passes the raw reset in scan mode; the root is the select's output net.
proc reset_tree_root {source} {
    set block [ord::get_db_block]
    if {[llength $source] == 1} {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "reset tree: no port $source"
        }
        return [$bterm getNet]
    }
    lassign $source register_pattern select_pattern
    set registers [get_cells $register_pattern]
    if {[llength $registers] != 1} {
        error "reset tree: $register_pattern names [llength $registers] registers"
    }
    set register [$block findInst [get_full_name $registers]]
    set pending  [list [[reset_tree_output $register] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match $select_pattern [[$inst getMaster] getName]]} {
                return [[reset_tree_output $inst] getNet]
            }
            if {[reset_tree_is_buffer $inst]} {
                lappend pending [[reset_tree_output $inst] getNet]
            }
        }
    }
    error "reset tree: no $select_pattern after $register_pattern"
}

# Loads of the root through buffers, and those buffers with their depth
proc reset_tree_walk {root {planned 0}} {
    set sinks   {}
    set buffers {}
    set depth   0
    set level   [list $root]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[llength [$net getBTerms]] && $net ne $root} {
                error "reset tree: net [$net getName] reaches a port"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[reset_tree_is_buffer $inst $planned]} {
                    lappend buffers $inst
                    set output [[reset_tree_output $inst] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    return [list $sinks $buffers $depth]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc reset_tree_node {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Splits nodes into a number of groups of near equal size by cuts across
# the wider side, so that each group is compact.
proc reset_tree_split {nodes groups} {
    if {$groups <= 1} {
        return [list $nodes]
    }
    set xs [lsort -integer [lmap node $nodes {lindex $node 0}]]
    set ys [lsort -integer [lmap node $nodes {lindex $node 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $nodes]
    set left   [expr {$groups / 2}]
    set cut    [expr {int(round(double([llength $nodes]) * $left / $groups))}]
    return [concat \
        [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [reset_tree_split [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

# A buffer goes to its group's centre of gravity, or to the member nearest to
# it where the centre falls on a macro.
proc reset_tree_spot {group macros} {
    set x 0
    set y 0
    foreach node $group {
        incr x [lindex $node 0]
        incr y [lindex $node 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set best {}
            foreach node $group {
                set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [lindex $node 0] [lindex $node 1]]
                }
            }
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The repair buffers on the root are taken out, and the sinks are grouped
# by at most fanout, level by level, each group driven by a buffer at its
# centre, up to a root buffer beside the source. A leaf drives room loads
# fewer than fanout. Masters are given by level from the leaves; the last
# serves every level above and the root. Nets are named apart from the
# buffers, since a netlist cannot give a wire and a cell one name.
proc reset_tree_build {name source fanout room masters} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set root  [reset_tree_root $source]
    lassign [reset_tree_walk $root] sinks buffers depth
    puts [format "reset tree %s: root %s, %d sinks, %d repair buffers removed (depth %d)" \
        $name [$root getName] [llength $sinks] [llength $buffers] $depth]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set nodes [lmap iterm $sinks {reset_tree_node $iterm}]
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $buffers {
        set output [[reset_tree_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && $output ne $root} {
            odb::dbNet_destroy $output
        }
    }

    set level 1
    while {[llength $nodes] > $fanout || $level == 1} {
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters]) - 1}]]]
        set limit  [expr {$level == 1 ? $fanout - $room : $fanout}]
        set groups [reset_tree_split $nodes [expr {([llength $nodes] + $limit - 1) / $limit}]]
        set next   {}
        set index  0
        foreach group $groups {
            set inst   [odb::dbInst_create $block $master ${name}_${level}_$index]
            set net    [odb::dbNet_create $block ${name}_net_${level}_$index]
            lassign [reset_tree_spot $group $macros] x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            [reset_tree_output $inst] connect $net
            foreach node $group {
                [lindex $node 2] connect $net
            }
            lappend next [list $x $y [$inst findITerm A]]
            incr index
        }
        puts [format "reset tree %s: level %d from the sinks, %d %s" $name $level [llength $next] [$master getName]]
        set nodes $next
        incr level
    }

    # Root buffer beside the source
    set master [$db findMaster [lindex $masters end]]
    set driver ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        lassign [reset_tree_node $driver] x y
    } else {
        set box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    }
    set inst [odb::dbInst_create $block $master ${name}_root]
    set net  [odb::dbNet_create $block ${name}_net_root]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $root
    [reset_tree_output $inst] connect $net
    foreach node $nodes {
        [lindex $node 2] connect $net
    }
    return $root
}

# Every buffer of the tree and every net below the root dont-touch, so that
# later repairs keep it. The root stays free for a port's diode.
proc reset_tree_keep {root} {
    lassign [reset_tree_walk $root 1] sinks buffers depth
    foreach inst $buffers {
        $inst setDoNotTouch 1
        [[reset_tree_output $inst] getNet] setDoNotTouch 1
    }
}

# Diodes cannot join a dont-touch net, so the tree's nets are set free
# around antenna repair and dont-touch again before any later repair.
proc reset_tree_hold {name state} {
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${name}_* [$net getName]]} {
            $net setDoNotTouch $state
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Buffer levels, buffers and area, and the worst recovery and removal slack
# of the release at each loaded corner
proc reset_tree_report {name root file {corners {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [reset_tree_walk $root 1] sinks buffers depth
    set area 0.0
    set masters {}
    foreach inst $buffers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr masters [$master getName]
    }
    set lines [list \
        [format "%-24s %s"        tree    $name] \
        [format "%-24s %s"        root    [$root getName]] \
        [format "%-24s %10d"      sinks   [llength $sinks]] \
        [format "%-24s %10d"      levels  $depth] \
        [format "%-24s %10d"      buffers [llength $buffers]] \
        [format "%-24s %10.1f um2" area   $area]]
    dict for {master count} $masters {
        lappend lines [format "  %-22s %10d" $master $count]
    }
    set root_pins [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
    if {![llength $root_pins]} {
        set root_pins [get_nets [$root getName]]
    }
    foreach corner [expr {[llength $corners] ? $corners : [list {}]}] {
        set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set suffix [expr {$corner eq "" ? "" : "_$corner"}]
        foreach {kind delay group} {recovery max asynchronous removal min asynchronous
                                    release_setup max {} release_hold min {}} {
            set group_args [expr {$group eq "" ? {} : [list -path_group $group]}]
            set ends [find_timing_paths -path_delay $delay -through $root_pins \
                -group_path_count 1 {*}$group_args {*}$corner_args]
            set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            lappend lines [format "%-24s %10s ns" ${kind}_slack$suffix $slack]
        }
    }
    set fh [open $file w]
    puts $fh [join $lines \n]
    close $fh
    puts [join $lines \n]
}
