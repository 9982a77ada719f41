# ============================================================================
# eco_synth.tcl : synthesis of an ECO patch onto spare kinds
# ============================================================================
# Run from the repository root:
#   gatesyn tools/eco_synth.tcl SOURCE MODULE OUT_FILE SPARE_CELLS...

set argv [lassign $argv source module out_file]
set spare_cells $argv

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Only the kinds that the spare clusters hold
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_full_name $cell]
    regsub {^.*/} $name {} name
    if {$name ni $spare_cells} {
        lappend barred $name
    }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top $module $source

# Speed first: the patch sits on paths of the routed base.
set_thread_count 1
synthesize -goal speed -effort max
write_netlist -flat -noattr $out_file
report_checks -path_count 5
