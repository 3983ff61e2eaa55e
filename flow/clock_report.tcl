# Clock branches and the pixel reset tree, late arrivals at the slow corner

# Clock sinks of a port
# Buffers, inverters and delay cells carry the clock on, and a clock gate starts a branch
# named after its instance. Register clock pins reached through buffers alone
# form the ungated tree, or the SRAM branch where the register is a macro.
# Each sink comes with its branch and its buffer levels from the port; a load
# that is no register clock pin is only counted.
proc clock_sinks {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "Clock report: port $port has no net"
    }
    set sinks {}
    set others 0
    set nets [list [list [$bterm getNet] ungated 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net branch levels
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
                set next [list $branch [expr {$levels + 1}]]
            } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
                set next [list [string map {\\ ""} [$inst getName]] $levels]
            } else {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {![get_property $pin is_register_clock]} {
                    incr others
                } elseif {$branch eq "ungated" && [[$inst getMaster] isBlock]} {
                    lappend sinks [list $pin SRAMs $levels]
                } else {
                    lappend sinks [list $pin $branch $levels]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] {*}$next]
                }
            }
        }
    }
    return [list $sinks $others]
}

# Sinks, levels, insertion and skew of a group of sinks
proc clock_branch_line {name sinks} {
    set levels [lmap sink $sinks {lindex $sink 2}]
    set arrivals [lmap sink $sinks {get_property [lindex $sink 0] arrival_max_rise}]
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    return [format "  %-66s %5d %7s %7.3f %7.3f %7.3f" $name [llength $sinks] \
        [expr {$low == $high ? $low : "$low-$high"}] $first $last [expr {$last - $first}]]
}

# Branch table of every clock
# Skew here is the spread of late arrivals within a group, not the timer's
# skew between launching and capturing registers.
proc report_clock_branches {title file} {
    set lines [list "Clock branches $title, late arrivals at the slow corner (ns)"]
    foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
        set sources [get_property [get_clocks $clock] sources]
        if {[llength $sources] != 1} {
            error "Clock report: $clock has [llength $sources] sources, one expected"
        }
        set port [get_full_name [lindex $sources 0]]
        lassign [clock_sinks $port] sinks others
        if {[llength $sinks] == 0} {
            error "Clock report: $clock reaches no register"
        }
        set branches [dict create]
        foreach sink $sinks {
            dict lappend branches [lindex $sink 1] $sink
        }
        set names [lsort [dict keys $branches]]
        foreach name {ungated SRAMs} {
            if {$name in $names} {
                set names [linsert [lsearch -all -inline -exact -not $names $name] 0 $name]
            }
        }

        lappend lines "" "$clock from port $port: [llength $sinks] sinks, $others other loads"
        lappend lines [format "  %-66s %5s %7s %7s %7s %7s" branch sinks levels min max skew]
        foreach name $names {
            lappend lines [clock_branch_line $name [dict get $branches $name]]
        }
        lappend lines [clock_branch_line "whole clock" $sinks]
        if {[dict exists $branches SRAMs]} {
            lappend lines [clock_branch_line "whole clock but the SRAMs" \
                [lsearch -all -inline -exact -index 1 -not $sinks SRAMs]]
        }
    }
    lappend lines "" "levels: buffers, inverters and delay cells from the port, a clock gate not counted;" \
        "min and max: insertion delay to the sinks; skew: max less min"
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts "Clock report: $title, $file"
}

# Reset release tree
# From the synchronizer's output through the test-mode multiplexer and the
# buffers that repair put in, to the asynchronous clears. Arrivals are those
# of the release edge at the clears, late at the slow corner, and each slack
# is the worst from the synchronizer in its corner.
proc report_reset_tree {net_name title file} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "Reset report: no driven net $net_name"
    }
    set source [[$net getFirstOutput] getInst]
    set source_clock [get_pins [$source getName]/CLK]

    set clears {}
    set levels [dict create]
    set buffers 0
    set multiplexers 0
    set others 0
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
                incr buffers
            } elseif {[regexp {^sg13g2_mux2_} $master] && $pin_name in {A0 A1}} {
                incr multiplexers
            } elseif {$pin_name in {RESET_B SET_B}} {
                set pin [get_pins [$inst getName]/$pin_name]
                lappend clears $pin
                dict set levels [get_full_name $pin] $level
                continue
            } else {
                incr others
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    if {[llength $clears] == 0} {
        error "Reset report: $net_name reaches no clear"
    }

    # Release at each clear, by unit
    set ends [find_timing_paths -from $source_clock -to $clears -path_delay max -corner slow \
        -group_path_count [llength $clears] -endpoint_path_count 1]
    set units [dict create]
    foreach end $ends {
        set pin_name [get_full_name [get_property $end endpoint]]
        set unit [lindex [split [string map {\\ ""} $pin_name] .] 0]
        if {![string match u_* $unit]} {
            set unit top
        }
        dict lappend units $unit [list [dict get $levels $pin_name] [get_property $end arrival] [get_property $end slack]]
    }
    set order [lsort -real -index 1 [lmap {unit rows} $units {
        list $unit [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    }]]
    dict set units all [concat {*}[dict values $units]]

    set lines [list "Reset tree of $net_name $title, from [string map {\\ ""} [$source getName]]"]
    lappend lines "  cells: multiplexers $multiplexers, buffers $buffers" \
        "  loads: clears [llength $clears], of them timed from the synchronizer [llength $ends]; other loads $others" ""
    lappend lines [format "  %-16s %6s %7s %9s %9s %9s" unit clears levels "min" "max" recovery]
    foreach unit [concat [lmap item $order {lindex $item 0}] all] {
        set rows [dict get $units $unit]
        set low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
        set high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
        lappend lines [format "  %-16s %6d %7s %9.3f %9.3f %9.3f" $unit [llength $rows] \
            [expr {$low == $high ? $low : "$low-$high"}] \
            [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
            [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] \
            [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]]
    }

    # Worst recovery and removal by corner
    lappend lines ""
    foreach {check delay} {recovery max removal min} {
        set slacks {}
        foreach corner {slow fast} {
            set end [lindex [find_timing_paths -from $source_clock -to $clears -path_delay $delay -corner $corner] 0]
            if {$end eq ""} {
                error "Reset report: no $check check from the synchronizer at the $corner corner"
            }
            lappend slacks [format %+.3f [get_property $end slack]]
        }
        lappend lines [format "  worst %-8s slack: slow %s ns, fast %s ns" $check {*}$slacks]
    }
    lappend lines "" "units in order of their worst recovery slack; levels: cells from the synchronizer, the" \
        "multiplexer counted; min and max: late arrival of the release at the clears (ns);" \
        "recovery: worst slack at the slow corner (ns)"
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts "Reset report: $title, $file"
}
