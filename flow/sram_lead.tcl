# SRAM lead check on the finished layout, with the ECO's extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The constraints come from SRAM_LEAD_SDC rather than the results folder, so
# that a changed copy can be checked against the same layout.
foreach file [list $::env(SRAM_LEAD_ODB) $::env(SRAM_LEAD_SDC)] {
    if {![file exists $file]} {
        error "SRAM lead: cannot run, $file is missing"
    }
}
read_db $::env(SRAM_LEAD_ODB)
read_sdc $::env(SRAM_LEAD_SDC)
set_propagated_clock [all_clocks]

# The ECO stage leaves each corner's scaled copy of its extraction.
foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/7_eco_$corner.spef
    if {![file exists $spef]} {
        error "SRAM lead: cannot run, $spef is missing"
    }
    read_spef -corner $corner $spef
}

source [file join [file dirname [info script]] sram_clock.tcl]
report_sram_clock "finished layout" $::env(SRAM_LEAD_REPORT)
puts "SRAM lead report: $::env(SRAM_LEAD_REPORT)"
