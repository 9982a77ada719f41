# ============================================================================
# kit.tcl : IHP SG13G2 views and parasitic estimates
# ============================================================================

# Cells come from the kit's flow platform, as sign-off reads them. SRAM views
# come from the platform where it has them, else from the kit itself.
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc macro_view {macro kind suffix} {
    foreach folder [list $::kit_platform/$kind $::kit_srams/$kind] {
        if {[file exists $folder/$macro$suffix]} {
            return $folder/$macro$suffix
        }
    }
    error "no $kind view of $macro"
}

proc read_kit_lef {macros} {
    read_lef $::kit_platform/lef/sg13g2_tech.lef
    read_lef $::kit_platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef [macro_view $macro lef .lef]
    }
}

# The SRAMs' fast corner is characterised at -55 C, the cells' at -40 C, so
# a macro's view is found by process and voltage alone.
proc read_kit_liberty {macros {corner slow_1p08V_125C}} {
    read_liberty $::kit_platform/lib/sg13g2_stdcell_$corner.lib
    lassign [split $corner _] process voltage
    foreach macro $macros {
        read_liberty [macro_corner_view $macro ${process}_$voltage]
    }
}

proc macro_corner_view {macro prefix} {
    foreach folder [list $::kit_platform/lib $::kit_srams/lib] {
        set found [glob -nocomplain $folder/${macro}_${prefix}_*.lib]
        if {[llength $found] == 1} {
            return [lindex $found 0]
        }
    }
    error "no Liberty view of $macro at $prefix"
}

# Layer resistance and capacitance of the kit's flow, for estimates, with
# the cuts at the technology LEF's resistance. The flow platform's RC script
# sets every via at a tenth of it (2 ohm a cut for the LEF's 20), in the
# estimates and in the technology that extraction reads, so that clock
# branches with stacked vias read up to 90 ps faster than in sign-off's
# extraction (runs/R16). Each cut layer gets its LEF value again, in ohms a
# cut for extraction and in the Liberty's kilo-ohms for estimates.
proc read_kit_rc {} {
    # The platform's script sets capacitance for all corners at once; each
    # call is repeated for every loaded corner with that corner's scale.
    rename ::set_layer_rc ::kit_set_layer_rc
    rename ::set_wire_rc ::kit_set_wire_rc
    proc ::set_layer_rc {args} { kit_scaled_rc ::kit_set_layer_rc $args }
    proc ::set_wire_rc {args} { kit_scaled_rc ::kit_set_wire_rc $args }
    set failed [catch {source $::kit_platform/setRC.tcl} message options]
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::kit_set_layer_rc ::set_layer_rc
    rename ::kit_set_wire_rc ::set_wire_rc
    if {$failed} {
        return -options $options $message
    }
    set tech [ord::get_db_tech]
    dict for {name ohms} [kit_cut_resistance] {
        if {$name ne "Cont"} {
            set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        }
        [$tech findLayer $name] setResistance $ohms
    }
}

# ----------------------------------------------------------------------------
# Capacitance at each corner
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal. Sign-off times the slow corner with
# their capacitance times 1.12 and the fast corner times 0.88 (the spread of
# the kit's other rule sets), resistance unchanged. The flow does the same,
# for estimates and for its own extraction, so that its slack reads as
# sign-off's (runs/R22). The flow's extraction reads about 5% more
# capacitance than sign-off's on the same layout (median of the nets of
# release 1.0's top, runs/R22), so its own SPEF is scaled by that ratio
# (kit_extraction_ratio) as well; estimates take the spread alone.
# kit_corners names the corners loaded in a session,
# by their first word; a session of one corner names it in kit_corner. A
# level's setup.tcl turns the scaling on with kit_scale_capacitance and can
# set its own kit_extraction_ratio (the partition's, runs/R24).
set kit_cap_scale         [dict create slow 1.12 typ 1.0 fast 0.88]
set kit_extraction_ratio  0.952
set kit_corners           {}
set kit_corner            slow
set kit_scale_capacitance 0

# One call of set_layer_rc or set_wire_rc for each loaded corner, its
# capacitance scaled; calls without capacitance pass unchanged.
proc kit_scaled_rc {command arguments} {
    set at [lsearch -exact $arguments -capacitance]
    if {$at < 0 || !$::kit_scale_capacitance} {
        $command {*}$arguments
        return
    }
    set cap [lindex $arguments $at+1]
    if {[llength $::kit_corners]} {
        foreach corner $::kit_corners {
            set scaled [lreplace $arguments $at+1 $at+1 [expr {$cap * [dict get $::kit_cap_scale $corner]}]]
            $command {*}$scaled -corner $corner
        }
    } else {
        $command {*}[lreplace $arguments $at+1 $at+1 [expr {$cap * [dict get $::kit_cap_scale $::kit_corner]}]]
    }
}

# Reads an extracted SPEF at each loaded corner with that corner's scale. The
# scaled copies stand beside the file (FILE.CORNER.spef).
proc read_kit_spef {file} {
    if {!$::kit_scale_capacitance} {
        read_spef $file
        return
    }
    set fh [open $file]
    set text [read $fh]
    close $fh
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$file: no '*C_UNIT 1 PF' line to scale"
    }
    set copies [dict create]
    foreach corner [expr {[llength $::kit_corners] ? $::kit_corners : [list $::kit_corner]}] {
        set scale [expr {[dict get $::kit_cap_scale $corner] * $::kit_extraction_ratio}]
        set copy [file rootname $file].$corner.spef
        set fh [open $copy w]
        puts -nonewline $fh [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %.4f $scale] PF"]
        close $fh
        dict set copies $corner $copy
    }
    if {![llength $::kit_corners]} {
        read_spef [dict get $copies $::kit_corner]
        return
    }
    # Every scene of a corner, the shift mode's too (shift_slow, shift_fast)
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set corner [regsub {^.*_} $name {}]
        if {![dict exists $copies $corner]} {
            error "scene $name names no loaded corner"
        }
        read_spef -corner $name [dict get $copies $corner]
    }
}

# Resistance of each cut layer, in ohms a cut, from the technology LEF
proc kit_cut_resistance {} {
    set fh [open $::kit_platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set cuts [dict create]
    while {[gets $fh line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER      { set layer [lindex $words 1]; set cut 0 }
            TYPE       { set cut [expr {[lindex $words 1] eq "CUT"}] }
            RESISTANCE { if {$cut && [string is double -strict [lindex $words 1]]} { dict set cuts $layer [lindex $words 1] } }
            END        { if {[lindex $words 1] eq $layer} { set layer ""; set cut 0 } }
        }
    }
    close $fh
    if {[dict size $cuts] == 0} {
        error "no cut resistance in the technology LEF"
    }
    return $cuts
}

# Tracks on the cells' own grid; the tracks of the technology LEF miss it.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
}

proc dont_use_cells {} {
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
        sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
}

# Slow and fast views together, so that one repair sees setup at the slow
# corner and hold at both. Corners take the first word of their names.
proc read_kit_corners {macros {corners {slow_1p08V_125C fast_1p32V_m40C}}} {
    set ::kit_corners [lmap corner $corners {lindex [split $corner _] 0}]
    define_corners {*}$::kit_corners
    foreach corner $corners {
        lassign [split $corner _] process voltage
        read_liberty -corner $process $::kit_platform/lib/sg13g2_stdcell_$corner.lib
        foreach macro $macros {
            read_liberty -corner $process [macro_corner_view $macro ${process}_$voltage]
        }
    }
}

# Fillers without decap, which breaks M1.b next to some cells
set kit_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
