# ============================================================================
# idle_power.tcl : flat power of one window of the workload dump
# ============================================================================

source checks/flat_design.tcl

read_vcd -scope $::env(CHECK_VCD_SCOPE) -nets \
    -begin_time $::env(CHECK_BEGIN) -end_time $::env(CHECK_END) $::env(CHECK_VCD)
report_activity_annotation > $out_dir/annotation.rpt
report_power > $out_dir/power.rpt
report_power -format json > $out_dir/power.json
report_power -highest_power_instances 40 > $out_dir/instances.rpt

# Power by level: every leaf of the four partitions, and every SRAM
report_power -instances [get_cells {u_ant0 u_ant1 u_ant2 u_ant3}] -format json > $out_dir/partitions.json
report_power -instances [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] -format json > $out_dir/srams.json
