# SRAM clock branch and timing repair on the built clock tree
# The branch goes in first, so that the SDC below sees the whole tree. The SDC
# is sourced once more now that the tree exists, so that the port delays
# count from the registers' mean clock arrival. It can be sourced only this
# once, because a delay that has a reference pin is not replaced.

attach_sram_clocks

# Later clocks for short stages
# A delay cell goes in front of the clock pin of each clock gate in
# CAC_GATE_DELAYS (gate and cell in pairs), so that every register behind
# the gate captures later. The stage that those registers end gains the
# cell's delay and the stage that they start loses it. No revision sets it;
# the speed grade's trials of run record eco-03 did.
if {[info exists ::env(CAC_GATE_DELAYS)]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {gate cell} $::env(CAC_GATE_DELAYS) {
        set gate_inst [[ord::get_db_block] findInst $gate]
        if {$gate_inst eq "NULL"} {
            error "Gate delays: no clock gate $gate"
        }
        set clock_pin [$gate_inst findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        set name [string map {. _ [ _ ] _} $gate]_delay
        insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {[ \\[ ] \\]} $gate]/CLK] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name $name
        puts "Gate delays: $cell in front of $gate/CLK"
    }
}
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
# The repair keeps working on the stages behind the delayed gates as if
# their registers captured without the delay. Left to see the gain, it
# spent its effort elsewhere and the three stages ended where they were.
# Each register behind a delayed gate gets the clock's setup uncertainty
# plus the cell's delay until the repair is done.
set held_pins {}
if {[info exists ::env(CAC_GATE_DELAYS)]} {
    set sinks {}
    foreach clock [all_clocks] {
        lappend sinks {*}[lindex [clock_sinks [get_full_name [lindex [get_property $clock sources] 0]]] 0]
    }

    # clock's own setup uncertainty, from the required time of one path
    # into a register behind the first gate
    set clock_pin [lindex [lsearch -inline -exact -index 1 $sinks [lindex $::env(CAC_GATE_DELAYS) 0]] 0]
    set register [string range [get_full_name $clock_pin] 0 end-[string length /CLK]]
    set data_pin [get_pins [string map {[ \\[ ] \\]} $register]/D]
    set required [get_property [lindex [find_timing_paths -to $data_pin -path_delay max] 0] required]
    set_clock_uncertainty -setup 0 $clock_pin
    set uncertainty [expr {[get_property [lindex [find_timing_paths -to $data_pin -path_delay max] 0] required] \
        - $required}]
    unset_clock_uncertainty -setup $clock_pin

    foreach {gate cell} $::env(CAC_GATE_DELAYS) {
        set gate_inst [[ord::get_db_block] findInst $gate]
        set delay_inst [[[[$gate_inst findITerm CLK] getNet] getFirstOutput] getInst]
        set delay_pins [lmap pin {A X} {get_pins [$delay_inst getName]/$pin}]
        set delay [expr {[get_property [lindex $delay_pins 1] arrival_max_rise] \
            - [get_property [lindex $delay_pins 0] arrival_max_rise]}]
        set clock_pins [lmap sink [lsearch -all -inline -exact -index 1 $sinks $gate] {lindex $sink 0}]
        set_clock_uncertainty -setup [expr {$uncertainty + $delay}] $clock_pins
        lappend held_pins {*}$clock_pins
        puts [format "Gate delays: %s adds %.3f ns at %d registers behind %s, repaired with %.3f ns of uncertainty" \
            $cell $delay [llength $clock_pins] $gate [expr {$uncertainty + $delay}]]
    }
}
repair_timing_helper
detailed_placement
if {[llength $held_pins]} {
    unset_clock_uncertainty -setup $held_pins
}

# Clock leaves
# In the speed grade the repair makes room in full rows by moving registers,
# some across an SRAM row, after their leaves were built. A leaf that then
# reaches a register over 200 um away from a buffer of drive 2 or 4 gave
# clock slews up to 0.6 ns at the slow corner, so the driver of every leaf
# whose slew at a register is over CAC_LEAF_SLEW gets the next larger size,
# with a margin for the routes' detours round the SRAM rows.
# The SRAM branch is held by dont_touch and stays as built.
if {[info exists ::env(CAC_LEAF_SLEW)]} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set drivers [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [$net isDoNotTouch]} {
                continue
            }
            set driver_inst [$driver getInst]
            set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
            if {[lsearch -exact $sizes [[$driver_inst getMaster] getName]] >= 0 && $slew > $::env(CAC_LEAF_SLEW)} {
                dict set drivers [$driver_inst getName] $driver_inst
            }
        }
        if {![dict size $drivers]} {
            break
        }
        dict for {name driver_inst} $drivers {
            set size [lsearch -exact $sizes [[$driver_inst getMaster] getName]]
            if {$size < [llength $sizes] - 1} {
                replace_cell [get_cells $name] [lindex $sizes $size+1]
                incr resized
            }
        }
    }

    # A leaf still too slow after the last round, in the grade's layouts one
    # at the largest size, has registers on the far side of an SRAM row. Those
    # beyond 100 um of the leaf buffer get a buffer of their own at their
    # middle, so only one pin hangs on the long wire.
    set split 0
    dict for {name driver_inst} $drivers {
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * [[ord::get_db_block] getDbUnitsPerMicron]} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {[llength $far]} {
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
                -location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]] \
                -buffer_name clock_leaf_split_$split -net_name clock_leaf_split_$split
            incr split
        }
    }
    detailed_placement
    puts "Clock leaves: $resized leaf buffers made larger, [dict size $drivers] still over $::env(CAC_LEAF_SLEW) ns\
        after the last round, $split of them split"
}
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_sram_clock "after repair" $report_dir/4_sram_lead_repaired.rpt
report_clock_branches "after repair" $report_dir/4_clock_branches_repaired.rpt
report_reset_tree u_pix_reset.synced "after repair" $report_dir/4_reset_tree.rpt
