# ============================================================================
# spares.tcl : spare-cell clusters and their tie-offs
# ============================================================================

# Cells of one cluster in the order in which they are laid out, as
# {master count ...}, and clusters take the given mixes in turn. Every input,
# the flip-flops' clock and reset pins too, is tied low through the
# cluster's own tie cells, at most spare_tie_fanout inputs each, and the
# outputs stay open. No spare is on a clock net, so no clock tree reaches a
# cluster; a metal change gives a spare flip-flop its clock and reset.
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

# Lays the cluster's cells out on the row at y and the one above, left to
# right, centred on x. Returns {inst_name x y orientation ...} or {} where
# the rows there are cut or taken.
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
    set x [expr {(($x - $row_span / 2) / $site_width) * $site_width}]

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
proc place_spare_clusters {points clusters reach spacing} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set segments [spare_row_segments $block]
    set obstacles [spare_obstacles $block]

    set mixes {}
    foreach cluster $clusters {
        set masters [spare_masters $cluster]
        set size [llength $masters]
        set tie_count 0
        foreach master $masters {
            incr tie_count [llength [spare_inputs $master]]
        }
        set tie_count [expr {($tie_count + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
        for {set index 0} {$index < $tie_count} {incr index} {
            lappend masters sg13g2_tielo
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
                set kind tieoff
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
        set tie_index 0
        set loads 0
        set net {}
        foreach inst $cells {
            foreach pin [spare_inputs [[$inst getMaster] getName]] {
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
        foreach inst $cells {
            spare_reserve_outputs $inst
        }
        incr number
    }

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "spares: $number clusters, [dict size $::spare_reserved] outputs with a reserved landing"
    return $number
}

# A landing kept free on one Metal2 track over each open spare output, where
# a metal change drops its via, so that no wire of the base covers the pin.
# The obstruction is one wire wide and sits on a track that the cell's other
# pins do not need, so that the tie-offs keep theirs (a box over the pin's
# middle took those too, run record R25).
set spare_reserved [dict create]
set spare_landing_length 0.40

proc spare_pin_boxes {inst mterm} {
    # The pin's Metal1 rectangles in the block's coordinates, in dbu
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set location [$inst getLocation]
    set ox [lindex $location 0]
    set oy [lindex $location 1]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal1"} continue
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
        }
    }
    return $boxes
}

# Scores {fits free length}, compared in that order
proc spare_compare_scores {a b} {
    foreach x $a y $b {
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}

proc spare_reserve_outputs {inst} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer Metal2]
    set dbu [$block getDbUnitsPerMicron]
    if {![info exists ::spare_track_pattern]} {
        set grid_x [[$block findTrackGrid $layer] getGridX]
        set ::spare_track_pattern [list [lindex $grid_x 0] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]
    }
    lassign $::spare_track_pattern origin pitch
    set half_width [expr {[$layer getWidth] / 2}]
    set half_length [expr {round($::spare_landing_length * $dbu / 2)}]
    set clear [expr {round(0.30 * $dbu)}]
    set master [$inst getMaster]

    # Other signal pins' rectangles, which the chosen track keeps clear of
    set others {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} continue
        lappend others {*}[spare_pin_boxes $inst $mterm]
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} continue
        set best {}
        foreach box [spare_pin_boxes $inst $mterm] {
            lassign $box x0 y0 x1 y1
            set first [expr {$origin + (($x0 - $origin + $pitch - 1) / $pitch) * $pitch}]
            for {set track $first} {$track <= $x1} {incr track $pitch} {
                set length [expr {$y1 - $y0}]
                set ya [expr {max($y0, ($y0 + $y1) / 2 - $half_length)}]
                set yb [expr {min($y1, $ya + 2 * $half_length)}]
                set ya [expr {$yb - 2 * $half_length}]

                # Another pin near the landing would lose its own access
                set free 1
                foreach other $others {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$ox0 < $track + $half_width + $clear && $track - $half_width - $clear < $ox1
                            && $oy0 < $yb + $clear && $ya - $clear < $oy1} {
                        set free 0
                    }
                }
                set score [list [expr {$length >= 2 * $half_length}] $free $length]
                if {$best eq {} || [spare_compare_scores $score [lindex $best 0]] > 0} {
                    set best [list $score $track $ya $yb]
                }
            }
        }
        if {$best eq {}} {
            error "[$inst getName]/[$mterm getName]: no Metal2 track crosses the pin"
        }
        lassign $best score track ya yb
        odb::dbObstruction_create $block $layer [expr {$track - $half_width}] $ya [expr {$track + $half_width}] $yb
        dict set ::spare_reserved "[$inst getName]/[$mterm getName]" [list $track $ya]
    }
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
