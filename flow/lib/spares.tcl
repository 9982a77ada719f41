# ============================================================================
# spares.tcl : spare-cell clusters and their tie-offs
# ============================================================================

# Cells of one cluster in the order in which they are laid out, as
# {master count ...}, and clusters take the given mixes in turn. Every input
# is tied low through the cluster's own tie cells, at most spare_tie_fanout
# inputs each, and the outputs stay open.
set spare_tie_fanout 8

proc spare_masters {cluster} {
    set masters {}
    foreach {master count} $cluster {
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    return $masters
}

proc spare_inputs {master_name} {
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    return $inputs
}

# Row segments as {x0 x1 y orientation}, in dbu
proc spare_row_segments {block} {
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    }
    return $segments
}

proc spare_boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Boxes that a cluster must keep clear of: placed instances and blockages
proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Lays the cluster's cells out on two neighbouring rows, left to right,
# starting at x on the row at y. Returns {inst_name x y orientation ...} or
# {} where the rows there are cut or taken.
proc spare_layout {block segments obstacles masters x y} {
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set widths {}
    set total 0
    foreach master $masters {
        set width [[$db findMaster $master] getWidth]
        lappend widths $width
        incr total $width
    }
    set row_span [expr {(($total / 2 + $site_width - 1) / $site_width) * $site_width + 8 * $site_width}]
    set x [expr {($x / $site_width) * $site_width}]

    # Two stacked rows that both hold the whole span
    set rows {}
    foreach row_y [list $y [expr {$y + $row_height}]] {
        set found {}
        foreach segment $segments {
            lassign $segment x0 x1 segment_y orientation
            if {$segment_y == $row_y && $x0 <= $x && $x + $row_span <= $x1} {
                set found [list $row_y $orientation]
                break
            }
        }
        if {$found eq {}} {
            return {}
        }
        lappend rows $found
    }
    set box [list $x $y [expr {$x + $row_span}] [expr {$y + 2 * $row_height}]]
    foreach obstacle $obstacles {
        if {[spare_boxes_overlap $box $obstacle]} {
            return {}
        }
    }

    set places {}
    set row 0
    set cursor $x
    foreach master $masters width $widths {
        if {$row == 0 && $cursor + $width > $x + $row_span} {
            set row 1
            set cursor $x
        }
        lassign [lindex $rows $row] row_y orientation
        lappend places [list $master $cursor $row_y $orientation]
        incr cursor $width
    }
    return [list $box $places]
}

# Finds the nearest free place to a grid point, searching rows outwards
proc spare_find_place {block segments obstacles masters x y reach} {
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set step [expr {4 * [$site getWidth]}]
    set best {}
    set best_distance {}
    set row_ys [lsort -integer -unique [lmap segment $segments {lindex $segment 2}]]
    foreach row_y $row_ys {
        if {abs($row_y - $y) > $reach} continue
        for {set offset 0} {$offset <= $reach} {incr offset $step} {
            foreach dx [list $offset [expr {-$offset}]] {
                set distance [expr {hypot($dx, $row_y - $y)}]
                if {$best_distance ne {} && $distance >= $best_distance} continue
                set layout [spare_layout $block $segments $obstacles $masters [expr {$x + $dx}] $row_y]
                if {$layout ne {}} {
                    set best $layout
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Places one cluster of spare cells at each point that has room within
# reach, skips points nearer than spacing to a placed cluster, ties every
# input, and fixes the cells so that no later stage moves, resizes or
# removes them. Points are {x y} in um.
proc place_spare_clusters {points clusters reach spacing clock_name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set segments [spare_row_segments $block]
    set obstacles [spare_obstacles $block]

    set clock [$block findNet $clock_name]
    set mixes {}
    foreach cluster $clusters {
        set masters [spare_masters $cluster]
        set size [llength $masters]
        set gated [expr {[lsearch -glob $masters *gcp*] >= 0}]
        set tie_count 0
        foreach master $masters {
            incr tie_count [llength [lsearch -all -inline -not -regexp [spare_inputs $master] {^(CLK|GATE)$}]]
        }
        if {$gated} {
            incr tie_count -1
        }
        set tie_count [expr {($tie_count + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
        for {set index 0} {$index < $tie_count} {incr index} {
            lappend masters sg13g2_tielo
        }
        if {$gated} {
            lappend masters sg13g2_tiehi
        }
        lappend mixes [list $size $masters]
    }

    # Points that have room close by come first, so that a grid point on
    # free rows is not crowded out by one that had to move to them.
    set centres {}
    set number 0
    foreach point [concat $points $points] pass_reach [concat \
            [lrepeat [llength $points] [expr {$reach / 5.0}]] [lrepeat [llength $points] $reach]] {
        lassign $point x_um y_um
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        lassign [lindex $mixes [expr {$number % [llength $mixes]}]] cluster_size masters
        set layout [spare_find_place $block $segments $obstacles $masters $x $y [expr {round($pass_reach * $dbu)}]]
        if {$layout eq {}} continue
        lassign $layout box places
        lassign $box x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set near 0
        foreach centre $centres {
            if {hypot([lindex $centre 0] - $centre_x, [lindex $centre 1] - $centre_y) < $spacing * $dbu} {
                set near 1
                break
            }
        }
        if {$near} continue
        lappend obstacles $box
        lappend centres [list $centre_x $centre_y]

        # Cells and their tie-offs
        set cells {}
        set ties {}
        set counts [dict create]
        set index 0
        foreach place $places {
            lassign $place master x y orientation
            set kind [regsub {^sg13g2_} $master {}]
            if {$index >= $cluster_size} {
                set kind [expr {$master eq "sg13g2_tiehi" ? "tieoff_high" : "tieoff"}]
            }
            dict incr counts $kind
            set name [format "spare_%02d_%s_%d" $number $kind [dict get $counts $kind]]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$index < $cluster_size} {
                lappend cells $inst
            } else {
                lappend ties $inst
            }
            incr index
        }
        # The flip-flops hang on the cluster's own clock gate. Its enable is
        # the first spare flip-flop's output, whose data input is tied low and
        # reset tied off, so the branch closes at its first edge and never
        # toggles again. A constant there instead would stop the clock in
        # timing analysis and leave the flip-flops unclocked.
        set gated_clock $clock
        set gate {}
        set holder {}
        foreach inst $cells {
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                set gate $inst
                set gated_clock [odb::dbNet_create $block [format "spare_%02d_clk" $number]]
                [$inst findITerm CLK] connect $clock
                [$inst findITerm GCLK] connect $gated_clock
            } elseif {$holder eq {} && [[$inst getMaster] isSequential]} {
                set holder $inst
            }
        }
        if {$gate ne {}} {
            set hold_net [odb::dbNet_create $block [format "spare_%02d_enable" $number]]
            [$holder findITerm Q] connect $hold_net
            set high [lindex $ties end]
            set high_net [odb::dbNet_create $block [format "spare_%02d_tie_high" $number]]
            [$high findITerm L_HI] connect $high_net
            [$holder findITerm RESET_B] connect $high_net
            [$gate findITerm GATE] connect $hold_net
        }
        foreach inst $cells {
            if {[[$inst getMaster] isSequential] && $inst ne $gate} {
                [$inst findITerm CLK] connect $gated_clock
            }
        }
        set tie_index 0
        set loads 0
        set net {}
        foreach inst $cells {
            foreach pin [spare_inputs [[$inst getMaster] getName]] {
                if {$pin eq "GATE" || ($gate ne {} && $inst eq $holder && $pin eq "RESET_B")} continue
                if {$pin eq "CLK"} continue
                if {$net eq {} || $loads == $::spare_tie_fanout} {
                    set tie [lindex $ties $tie_index]
                    set net [odb::dbNet_create $block [format "spare_%02d_tie_%d" $number $tie_index]]
                    [$tie findITerm L_LO] connect $net
                    incr tie_index
                    set loads 0
                }
                [$inst findITerm $pin] connect $net
                incr loads
            }
        }
        incr number
    }

    # Clock cells stay free of dont-touch, which stops the tree builder.
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]
                && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "spares: $number clusters"
    return $number
}

# Regular grid points with the given pitch over the span of the rows, plus
# denser points over each given box {x0 y0 x1 y1 pitch}, all in um
proc spare_grid {pitch_x pitch_y dense} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach segment [spare_row_segments $block] {
        lassign $segment segment_x0 segment_x1 segment_y
        lappend xs $segment_x0 $segment_x1
        lappend ys $segment_y
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x0 [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}]
    set x1 [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}]
    set y0 [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}]
    set y1 [expr {double([tcl::mathfunc::max {*}$ys] + $row_height) / $dbu}]
    set points {}
    foreach box $dense {
        lassign $box bx0 by0 bx1 by1 pitch
        for {set y [expr {$by0 + $pitch / 2.0}]} {$y < $by1} {set y [expr {$y + $pitch}]} {
            for {set x [expr {$bx0 + $pitch / 2.0}]} {$x < $bx1} {set x [expr {$x + $pitch}]} {
                lappend points [list $x $y]
            }
        }
    }
    set columns [expr {max(1, int(round(($x1 - $x0) / $pitch_x)))}]
    set rows [expr {max(1, int(round(($y1 - $y0) / $pitch_y)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
        }
    }
    return $points
}

# A small Metal2 obstruction at the middle of each unconnected output pin of
# a revision cell, where a later fix lands its via, so that no wire of the
# base covers it. Spare clusters take none: over their outputs it took the
# tracks of the clusters' own tie-offs, so a fix skips a spare whose output
# a wire covers instead.
set spare_pin_layer   Metal2
set spare_pin_keep    0.40

proc spare_keep_pins_open {inst} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::spare_pin_layer]
    set half [expr {round($::spare_pin_keep * [$block getDbUnitsPerMicron] / 2)}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
    }
}

# Places the named cells (each revision bit's tie pair side by side) on free
# rows nearest to the point, fixed and dont-touch with their nets, so that
# no repair replaces a tie and a metal change finds both cells of a pair.
proc place_fixed_group {pattern x_um y_um reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "no cell matches $pattern"
    }
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
    set masters [lmap inst $cells {[$inst getMaster] getName}]
    set layout [spare_find_place $block [spare_row_segments $block] [spare_obstacles $block] $masters \
        [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] [expr {round($reach_um * $dbu)}]]
    if {$layout eq {}} {
        error "no free rows for $pattern within $reach_um um of $x_um $y_um"
    }
    foreach inst $cells place [lindex $layout 1] {
        lassign $place master x y orientation
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    foreach inst $cells {
        spare_keep_pins_open $inst
    }
    puts "fixed: [llength $cells] cells of $pattern"
}
