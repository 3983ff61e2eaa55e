# Timing view of the final layout in one mode at one corner
# A session times exactly one corner. With several corners loaded, the fast
# view was seen to get the slow corner's clock-to-output.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# Constraints
# The view reads the sign-off mode's own file, without its input drivers:
# write_timing_model would count the clock port's driver into every arc, and
# the chip times its own drivers anyway. The port delays count from the built
# tree's mean arrival.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    incr ::skipped_drivers
}
set skipped_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "$skipped_drivers set_driving_cell lines of $::env(SDC_FILE) skipped"
set_propagated_clock [all_clocks]

# Parasitics
read_spef $::env(SPEF_FILE)

report_worst_slack -max
report_worst_slack -min
check_setup -verbose

set mode $::env(MODE)
set corner $::env(CORNER)
set library [expr {$mode eq "func" ? "cac_$corner" : "cac_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name cac $::env(LIBERTY_FILE)
