# ============================================================================
# metal_report.tcl : timing of a metal-only ECO's layout
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/levels.tcl
source flow/lib/report.tcl
source flow/demod_top/setup.tcl

set out $::env(ECO_DIR)

read_kit_lef $macros
read_lef $views/$partition.lef
read_def $out/final.def
read_kit_corners $macros
read_partition_corners $partition $views
read_sdc $synth_sdc
read_kit_rc
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]

write_verilog $out/final.v
write_db $out/final.odb
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/final.spef
read_kit_spef $out/final.spef
report_stage $out final

# ----------------------------------------------------------------------------
# Limits on the touched nets, routed
# ----------------------------------------------------------------------------
set touched [dict create]
foreach name [split [string trim [exec cat $out/touched_nets.txt]] \n] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    dict set touched $name 1
    foreach iterm [$net getITerms] {
        dict set touched "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}
set faults {}
foreach line [split [exec cat $out/final.limits.rpt] \n] {
    if {[lindex $line 0] ne "" && [dict exists $touched [lindex $line 0]]} {
        lappend faults $line
    }
}
if {[llength $faults]} {
    error "routed touched nets break a limit: [join $faults {; }]"
}
puts "metal report: no limit broken on the [dict size $touched] touched nets and pins"

# ----------------------------------------------------------------------------
# Timing, routed
# ----------------------------------------------------------------------------
# The estimate times the paths through the patch alone, but a base net that
# the patch loads also slows the base's own paths through it, so the whole
# top must still meet setup and hold on this extraction.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "the routed change fails timing: setup %.3f ns, hold %.3f ns (%s)" \
        $setup_slack $hold_slack $out/final.setup.rpt]
}
puts [format "metal report: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Timing through the patch, routed
# ----------------------------------------------------------------------------
# The same paths as the estimate before routing, so that the two compare.
set names [dict create]
foreach line [split [string trim [exec cat $out/renamed.txt]] \n] {
    dict set names [lindex $line 0] [lindex $line 1]
}
set patch_outputs {}
foreach row [lrange [split [string trim [exec cat [file dirname $::env(ECO_PLAN)]/spares_used.csv]] \n] 1 end] {
    set spare [lindex [split $row ,] 1]
    if {[dict exists $names $spare]} {
        set spare [dict get $names $spare]
    }
    lappend patch_outputs {*}[get_pins -of_objects [get_cells $spare] -filter "direction == output"]
}

report_checks -path_delay max -through $patch_outputs -group_path_count 10 -corner slow \
    -fields {slew capacitance fanout} -digits 3 > $out/final.patch.setup.rpt
report_checks -path_delay min -through $patch_outputs -group_path_count 10 -corner fast \
    -digits 3 > $out/final.patch.hold.rpt
set patch_setup 1e30
foreach path [find_timing_paths -path_delay max -through $patch_outputs -group_path_count 1000 -corner slow] {
    set patch_setup [expr {min($patch_setup, [get_property $path slack])}]
}
set patch_hold 1e30
foreach path [find_timing_paths -path_delay min -through $patch_outputs -group_path_count 1000 -corner fast] {
    set patch_hold [expr {min($patch_hold, [get_property $path slack])}]
}
set fh [open $out/final.patch.rpt w]
puts $fh [format "%-24s %10.3f ns" setup_slack_slow $patch_setup]
puts $fh [format "%-24s %10.3f ns" hold_slack_fast $patch_hold]
puts $fh [format "%-24s %10d" patch_output_pins [llength $patch_outputs]]
close $fh
puts "metal report: through the patch, [exec cat $out/final.patch.rpt]"
if {$patch_setup < 0 || $patch_hold < 0} {
    error "the routed patch fails timing ($out/final.patch.rpt)"
}
