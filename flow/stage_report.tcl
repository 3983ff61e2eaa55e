# Setup slack by pipeline stage and unit, at the slow corner
# Every register's D pin, every asynchronous clear (recovery) and every SRAM
# input is an endpoint. An endpoint's group is its unit and the clock gate in
# front of it, which the RTL names after its stage, so stage 9 of the vote is
# u_vote and u_stage_9_gate. The delay column is the latest data arrival less
# the launching register's clock arrival, the logic and wire delay of the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
if {[info exists ::env(STAGE_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef -corner slow $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# The gate or port that clocks an instance
proc clock_source {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm A_CLK]
    }
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            return [regsub {\.u_cell$} [$driver_inst getName] ""]
        }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
            return [$driver_inst getName]
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    return port
}

# Unit and stage of an instance
proc endpoint_group {inst_name source kind} {
    set inst_name [string map {\\ ""} $inst_name]
    set source [string map {\\ ""} $source]
    set unit [lindex [split $inst_name .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    if {$unit in {u_sharpness u_vote u_transfer u_desat} && [regexp {(?:stage_|\[)(\d+)(?:_gate|\])} $source -> stage]} {
        set place "stage $stage"
    } elseif {$source eq "port"} {
        set place "ungated"
    } else {
        set place [lindex [split $source .] end]
    }
    if {$unit eq "u_window" && $source ne "port"} {
        set place "stage 2"
    } elseif {$unit eq "u_frame_ctrl" && [string match *input_gate $source]} {
        set place "stage 1"
    }
    return [list $unit $place $kind]
}

set block [ord::get_db_block]
set groups [dict create]
set failing 0
set endpoints 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        set checks {D setup RESET_B recovery}
    } elseif {[string match RM_IHPSG13* $master]} {
        set checks {A_ADDR* "SRAM input" A_DIN* "SRAM input" A_MEN "SRAM input" A_WEN "SRAM input" A_REN "SRAM input"}
    } else {
        continue
    }
    set source [clock_source $inst]
    foreach {pattern kind} $checks {
        foreach pin [get_pins -quiet [$inst getName]/$pattern] {
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack eq ""} {
                continue
            }
            incr endpoints
            set key [endpoint_group [$inst getName] $source $kind]
            set arrival [get_property $pin arrival_max]
            if {![dict exists $groups $key]} {
                dict set groups $key [list 0 0 1e9 "" -1e9]
            }
            lassign [dict get $groups $key] count fails worst worst_pin latest
            incr count
            if {$slack < 0} {
                incr fails
                incr failing
            }
            if {$slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
            dict set groups $key [list $count $fails $worst $worst_pin $latest]
        }
    }
}

# Data path delay of each group's worst endpoint: the arrival at the endpoint
# less the path's first arrival, which is the ideal clock edge before the tree
# and after it the clock arrival at the launching register or SRAM, since a
# path from an SRAM starts at its output. A crossing's bound ignores the
# launching clock's latency, so there the first arrival stands.
proc path_delay {pin_name} {
    set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    set points [get_property $path points]
    set last [get_property [lindex $points end] arrival]
    set start [get_property $path startpoint]
    set launch [get_property [lindex $points 0] arrival]
    if {[info exists ::env(STAGE_PROPAGATED)] && [get_property $start direction] ne "input"} {
        set start_inst [get_full_name [get_property $start instance]]
        foreach clock_pin {CLK A_CLK} {
            set pin [get_pins -quiet $start_inst/$clock_pin]
            if {[llength $pin]} {
                set launch [expr {min($launch, [get_property $pin arrival_max_rise])}]
            }
        }
    }
    return [list [expr {$last - $launch}] [get_full_name $start]]
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-14s %-22s %-12s %6s %6s %8s %8s  %s" unit stage check points fail "slack" delay "worst endpoint, from"]
foreach key [lsort [dict keys $groups]] {
    lassign $key unit place kind
    lassign [dict get $groups $key] count fails worst worst_pin
    lassign [path_delay $worst_pin] delay start
    puts $report [format "%-14s %-22s %-12s %6d %6d %8.3f %8s  %s, from %s" $unit $place $kind $count $fails $worst \
        [expr {$delay eq "" ? "-" : [format %.3f $delay]}] $worst_pin $start]
}
puts $report "endpoints $endpoints, failing $failing"
close $report
puts "Stage report: $::env(STAGE_REPORT), $failing of $endpoints endpoints failing"
