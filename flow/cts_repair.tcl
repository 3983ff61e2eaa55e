# SRAM clock branch and timing repair on the built clock tree
# The branch goes in first, so that the SDC below sees the whole tree. The SDC
# is sourced once more now that the tree exists, so that the port delays
# count from the registers' mean clock arrival. It can be sourced only this
# once, because a delay that has a reference pin is not replaced.

attach_sram_clocks
detailed_placement

set ::clock_tree_built 1
source $::env(CAC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree as built
set report_dir $::env(REPORTS_DIR)
report_clock_skew -setup > $report_dir/4_clock_skew.rpt
report_clock_skew -hold >> $report_dir/4_clock_skew.rpt
report_clock_latency -include_internal_latency > $report_dir/4_clock_latency.rpt
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] clock_report.tcl]
report_sram_clock "tree as built" $report_dir/4_sram_lead_built.rpt
report_clock_branches "tree as built" $report_dir/4_clock_branches_built.rpt

# Repair
if {[info exists ::env(CAC_REPAIR_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(CAC_REPAIR_SETUP_MARGIN)
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_sram_clock "after repair" $report_dir/4_sram_lead_repaired.rpt
report_clock_branches "after repair" $report_dir/4_clock_branches_repaired.rpt
report_reset_tree u_pix_reset.synced "after repair" $report_dir/4_reset_tree.rpt
