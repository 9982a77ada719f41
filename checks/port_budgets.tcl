# ============================================================================
# port_budgets.tcl : port delays that a partition SDC sets
# ============================================================================
# Any command that is not stubbed here stops the run, so that a new kind of
# constraint line can't pass unread.

lassign $argv sdc_file ports_file

set ports {}
set fh [open $ports_file]
foreach line [split [read $fh] \n] {
    if {[llength $line] == 2} {
        dict set ports [lindex $line 0] [lindex $line 1]
    }
}
close $fh

# ----------------------------------------------------------------------------
# Port queries
# ----------------------------------------------------------------------------
proc get_ports {args} {
    set found {}
    foreach pattern [lindex $args end] {
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach name [dict keys $::ports] {
            if {[string match $glob $name]} {
                lappend found $name
            }
        }
    }
    if {$found eq ""} {
        error "get_ports $args matches no port"
    }
    return $found
}

proc all_inputs {} {
    dict keys [dict filter $::ports value input]
}

proc all_outputs {} {
    dict keys [dict filter $::ports value output]
}

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
proc port_delay {kind arguments} {
    set side ""
    set value ""
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -max - -min {
                set side [string range $word 1 end]
                set value [lindex $arguments [incr i]]
            }
            -clock - -reference_pin {
                incr i
            }
            -add_delay {}
            default {
                lappend rest $word
            }
        }
    }
    if {$side eq "" || [llength $rest] != 1} {
        error "set_${kind}_delay $arguments: expected -max or -min and one port list"
    }
    foreach port [lindex $rest 0] {
        dict set ::budgets $port $kind $side $value
    }
}

proc set_input_delay {args} {
    port_delay input $args
}

proc set_output_delay {args} {
    port_delay output $args
}

# ----------------------------------------------------------------------------
# Commands without port delays
# ----------------------------------------------------------------------------
proc set_case_analysis {value ports} {
    foreach port $ports {
        dict set ::budgets $port constant max $value
    }
}

foreach command {create_clock set_clock_uncertainty set_timing_derate
    set_driving_cell set_load get_clocks set_max_transition set_max_fanout} {
    proc $command {args} {}
}

proc at_mean_arrival {clock} {
    list -clock $clock
}

rename source tcl_source
proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
        error "source $file: only the sign-off helper is expected"
    }
}

set budgets {}
tcl_source $sdc_file

dict for {port kinds} $budgets {
    dict for {kind sides} $kinds {
        set max [expr {[dict exists $sides max] ? [dict get $sides max] : ""}]
        set min [expr {[dict exists $sides min] ? [dict get $sides min] : ""}]
        puts [join [list $port $kind $max $min] \t]
    }
}
