# Timing of one saved step in one sign-off mode, and where the pixel band's cells stand
# The step's database is timed with the mode's constraints at the slow corner
# (setup, recovery) and the fast corner (hold, removal), with the wires that the
# step has: placement estimates up to the tree, global routes, or the extracted
# layout. One line per check goes to the report, then the band's leavers.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STEP_ODB)
set step [file rootname $::env(STEP_ODB)]
set mode $::env(STEP_MODE)
set built [expr {[string index $step 0] >= 4}]

# Constraints
# Behind the tree the port delays count from the mean clock arrival, which
# the constraints measure when ::clock_tree_built is set.
set ::clock_tree_built $built
read_sdc $::env(STEP_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)

# Wires
set wires $::env(STEP_WIRES)
if {$wires eq "placement"} {
    estimate_parasitics -placement
} elseif {$wires eq "global"} {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/${wires}_$corner.spef
    }
}

# Worst slack by check
# Recovery and removal end at a flop's clear pin, setup and hold elsewhere.
proc worst {corner delay want} {
    set slack ""
    set endpoint ""
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 200 -sort_by_slack] {
        set pin [get_full_name [get_property $path_end endpoint]]
        set is_async [regexp {/(RESET_B|SET_B)$} $pin]
        if {$is_async != ($want eq "async")} {
            continue
        }
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set endpoint $pin
        }
    }
    return [list $slack $endpoint]
}

set report [open $::env(STEP_REPORT) a]
foreach {check corner delay want} {setup slow max data recovery slow max async hold fast min data removal fast min async} {
    lassign [worst $corner $delay $want] slack endpoint
    if {$slack eq ""} {
        set text "none"
    } else {
        set text [format "%+.3f  %s" $slack $endpoint]
    }
    puts $report [format "%-22s %-6s %-9s %s" $step $mode $check $text]
}

# Band leavers
# Registers of the window, the sharpness lanes and the low-pass filters
# that stand outside the pixel band, by side. Gates lose their module's
# name in synthesis, so only registers are counted.
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend tops [$box yMax]
            lappend bottoms [$box yMin]
        }
    }
    set rows [lsort -unique -integer $bottoms]
    set band_y1 [lindex [lsort -unique -integer $tops] 1]
    set band_y2 [lindex $rows 2]
    set inside 0
    set outside [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^u_(window|sharpness)\.|^u_transfer\.g_lowpass\[} [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        if {$y >= $band_y1 && $y <= $band_y2} {
            incr inside
        } else {
            set where [expr {$y > $band_y2 ? "north" : "south"}]
            dict incr outside $where
        }
    }
    puts $report [format "%-22s band   registers in %d, north %d, south %d (band %.2f to %.2f um)" $step $inside \
        [expr {[dict exists $outside north] ? [dict get $outside north] : 0}] \
        [expr {[dict exists $outside south] ? [dict get $outside south] : 0}] \
        [expr {double($band_y1) / $dbu}] [expr {double($band_y2) / $dbu}]]
}
close $report
