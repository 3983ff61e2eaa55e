# Timing view of the final layout at one corner, or the block's abstract
# A session times exactly one corner. With several corners loaded, the fast
# view was seen to get the slow corner's clock-to-output.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

if {[info exists ::env(LEF_FILE)]} {
    write_abstract_lef $::env(LEF_FILE)
    exit
}

# Constraints and parasitics
# The port delays count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_worst_slack -max
report_worst_slack -min
check_setup -verbose

write_timing_model -library_name cac_$::env(CORNER) -cell_name cac $::env(LIBERTY_FILE)
