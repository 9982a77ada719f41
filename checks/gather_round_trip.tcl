# ============================================================================
# gather_round_trip.tcl : flat slack at every register input pin
# ============================================================================

source checks/flat_design.tcl

set fh [open $out_dir/endpoints.tsv w]
foreach pin [all_registers -data_pins] {
    puts $fh [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $fh
