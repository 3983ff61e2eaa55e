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

# Band leavers and room
# Registers of the window, the sharpness lanes and the low-pass filters
# that stand outside the pixel band, by side, and the share of row area in
# use in each standard-cell area. Gates lose their module's name in
# synthesis, so only registers are counted.
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set xs [lsort -unique -integer $xs]
    set ys [lsort -unique -integer $ys]
    set band_y1 [lindex $ys 3]
    set band_y2 [lindex $ys 4]

    set inside 0
    set north 0
    set south 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_(window|sharpness)\.|^u_transfer\.g_lowpass\[} [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        if {$y > $band_y2} {
            incr north
        } elseif {$y < $band_y1} {
            incr south
        } else {
            incr inside
        }
    }
    puts $report [format "%-22s band   registers in %d, north %d, south %d (band %.2f to %.2f um)" $step $inside \
        $north $south [expr {double($band_y1) / $dbu}] [expr {double($band_y2) / $dbu}]]

    set core [$block getCoreArea]
    set areas [list \
        corridor [list [$core xMin] [lindex $xs 0] [$core yMin] [$core yMax]] \
        gap [list [lindex $xs 1] [lindex $xs 2] [$core yMin] [$core yMax]] \
        east [list [lindex $xs 3] [$core xMax] [$core yMin] [$core yMax]] \
        south [list [lindex $xs 0] [lindex $xs 3] [lindex $ys 1] [lindex $ys 2]] \
        band [list [lindex $xs 0] [lindex $xs 3] $band_y1 $band_y2] \
        north [list [lindex $xs 0] [lindex $xs 3] [lindex $ys 5] [lindex $ys 6]]]
    set line ""
    foreach {name box} $areas {
        lassign $box x1 x2 y1 y2
        set rows 0.0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set width [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
            set height [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
            if {$width > 0 && $height > 0} {
                set rows [expr {$rows + double($width) * $height}]
            }
        }
        set cells 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        append line [format " %s %.1f%%" $name [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
    }
    puts $report [format "%-22s rows  %s" $step $line]
}
close $report
