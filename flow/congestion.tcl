# Global route estimate of the placed design, for congestion only

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set report_dir $::env(WORK_HOME)/cac
global_route -allow_congestion -congestion_report_file $report_dir/congestion_placed.rpt -verbose
