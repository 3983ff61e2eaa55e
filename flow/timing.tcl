# Worst paths of the placed design at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(WORK_HOME)/cac/timing_placed.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report
report_checks -corner fast -path_delay min -group_path_count 1 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
puts "Timing report: $report"
