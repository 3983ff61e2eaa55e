# Metal-only fix trial: a spare NAND2 wired into each pixel stage's worst setup path

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trial $::env(RESULTS_DIR)

# Constraints and wires
# The trial is timed in the sign-off mode func at the slow corner, on the
# ECO's extraction scaled to that corner. Behind the tree the port delays
# count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(METAL_FIX_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $trial/start_slow.spef

# Pixel stages
# Unit and stage as the stage report groups the endpoints. Only setup ends
# count, and each group's worst one is taken from the report of the start.
set stage_groups {
    u_window {stage 2}
    u_sharpness {stage 3} u_sharpness {stage 4} u_sharpness {stage 5}
    u_sharpness {stage 6} u_sharpness {stage 7} u_sharpness {stage 8}
    u_vote {stage 9} u_vote {stage 10}
    u_transfer {stage 11} u_transfer {stage 12} u_transfer {stage 13} u_transfer {stage 14}
    u_desat {stage 15} u_desat {stage 16} u_desat {stage 17}
    u_line_buffer u_capture_gate
    u_line_buffer u_write_gate
    u_frame_ctrl {stage 1} u_frame_ctrl ungated
}

set worst_ends [dict create]
set stage_report [open $::env(METAL_FIX_STAGES)]
while {[gets $stage_report line] >= 0} {
    if {[regexp {^(\S+)\s+(stage \d+|\S+)\s+setup\s+\d+\s+\d+\s+\S+\s+\S+\s+(\S+), from \S+$} $line -> unit place endpoint]} {
        dict set worst_ends [list $unit $place] $endpoint
    }
}
close $stage_report

# Spare clusters
# A cluster's centre is the middle of the box round its cells.
set cluster_boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $cluster_boxes $index]} {
        lassign [dict get $cluster_boxes $index] x1 y1 x2 y2
        set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    dict set cluster_boxes $index $corners
}
if {![dict size $cluster_boxes]} {
    error "Metal fix: the database holds no spare cells"
}
set cluster_centres [dict map {index box} $cluster_boxes {
    lassign $box x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
}]

set spare_radius [expr {$::env(METAL_FIX_RADIUS) * $dbu}]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Choices and the slack before
# The source is the driver of the net into the D pin. A macro's centre lies
# far inside it, so a macro source is measured from its output pin.
set choices {}
set used_spares {}
foreach {unit place} $stage_groups {
    if {![dict exists $worst_ends [list $unit $place]]} {
        error "Metal fix: the stage report has no setup line for $unit $place"
    }
    set endpoint [dict get $worst_ends [list $unit $place]]
    set pin [get_pins $endpoint]
    set d_pin [sta::sta_to_db_pin $pin]
    if {[[$d_pin getMTerm] getName] ne "D"} {
        error "Metal fix: the worst end of $unit $place is $endpoint, not a D pin"
    }
    set old_net [$d_pin getNet]
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "Metal fix: the net [$old_net getName] into $endpoint has no driving cell"
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    set drive macro
    if {[[$source getMaster] isBlock]} {
        set source_centre [centre_of [$driver getBBox]]
    } else {
        set source_centre [centre_of [$source getBBox]]
        if {![regexp {_(\d+)$} $source_master -> drive]} {
            error "Metal fix: the drive of $source_master is not in its name"
        }
    }
    lassign $source_centre source_x source_y

    # Where earlier stages have taken every NAND2 in reach, as in the east
    # strip where the transfer and desaturation stages meet, a NOR2 stands in.
    set spare ""
    set distance -1
    set reach -1
    foreach kind {nand2 nor2} {
        dict for {index centre} $cluster_centres {
            lassign $centre x y
            set gap [expr {hypot($x - $source_x, $y - $source_y)}]
            if {$gap <= $spare_radius} {
                set reach [expr {max($reach, $gap)}]
            }
            if {$gap > $spare_radius || $gap <= $distance} {
                continue
            }
            foreach name [list spare_${index}_${kind}_0 spare_${index}_${kind}_1] {
                set candidate [$block findInst $name]
                if {$name ni $used_spares && $candidate ne "NULL" && [[$candidate findITerm Y] getNet] eq "NULL"} {
                    set spare $name
                    set distance $gap
                    break
                }
            }
        }
        if {$spare ne ""} {
            break
        }
    }
    if {$spare eq ""} {
        error "Metal fix: no free spare NAND2 or NOR2 lies within $::env(METAL_FIX_RADIUS) um of [$source getName]"
    }
    lappend used_spares $spare

    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -corner slow] 0]
    lappend choices [dict create unit $unit place $place endpoint $endpoint before [get_property $path slack] \
        source [$source getName] master $source_master drive $drive net [$old_net getName] \
        spare $spare distance [expr {$distance / $dbu}] reach [expr {$reach / $dbu}]]
}

set path_report $trial/metal_fix_paths.rpt
file delete $path_report
foreach choice $choices {
    set channel [open $path_report a]
    puts $channel "== before: [dict get $choice unit] [dict get $choice place]"
    close $channel
    report_checks -to [get_pins [dict get $choice endpoint]] -path_delay max -corner slow \
        -fields {capacitance slew fanout} -digits 3 >> $path_report
}

# Metal fill
# The router needs room and the fill would cut the new wires, so all fill
# goes, and comes back after routing as the ECO put it in.
set fills [$block getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
puts "Metal fix: [llength $fills] fill shapes removed"

# Edits
# The D pin moves to a net of its own, driven by the spare, whose two inputs
# leave their tie-low net for the old one. The NAND2 or NOR2 then works as
# an inverter and the function changes, which the trial accepts. The spares
# are held by dont_touch, which is lifted for the edit and set again.
global_route -start_incremental
set touched {}
set index 0
foreach choice $choices {
    set spare [$block findInst [dict get $choice spare]]
    set d_pin [sta::sta_to_db_pin [get_pins [dict get $choice endpoint]]]
    set old_net [$block findNet [dict get $choice net]]
    set spare_nets {}
    foreach input {A B} {
        set tie_net [[$spare findITerm $input] getNet]
        if {$tie_net ne "NULL"} {
            lappend spare_nets $tie_net
        }
    }
    $spare setDoNotTouch 0
    foreach net [lsort -unique $spare_nets] {
        $net setDoNotTouch 0
    }

    $d_pin disconnect
    set new_net [odb::dbNet_create $block metal_fix_$index]
    foreach input {A B} {
        set input_pin [$spare findITerm $input]
        $input_pin disconnect
        $input_pin connect $old_net
    }
    [$spare findITerm Y] connect $new_net
    $d_pin connect $new_net

    $spare setDoNotTouch 1
    foreach net [lsort -unique $spare_nets] {
        $net setDoNotTouch 1
        lappend touched $net
    }
    lappend touched $old_net $new_net
    incr index
}

set touched_names {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched_names [$net getName]
}
set touched_names [lsort -unique $touched_names]
puts "Metal fix: [llength $touched_names] nets changed and are routed again"
global_route -end_incremental

# Routing
# As in the ECO, antennas get a few rounds of repair, here with jumpers
# alone. The router may shift the wires of nearby nets to make room, and
# must add no cell.
set cell_count [llength [$block getInsts]]
set route_report $trial/metal_fix_route.rpt
set route_args [list -output_drc $route_report -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
}
set antennas [check_antennas]
if {[llength [$block getInsts]] != $cell_count} {
    error "Metal fix: routing changed the cell count from $cell_count to [llength [$block getInsts]]"
}

set violations 0
set route_lines [open $route_report]
while {[gets $route_lines line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
        error "Metal fix: unknown line in $route_report: $line"
    }
}
close $route_lines

# Metal fill again
# The ECO's own rules file, cut to the block's layers, is used again with the
# same area and the same keep-out round the SRAMs.
source [file join [file dirname [info script]] die_fill.tcl]
fill_die $block $trial/7_eco_fill.json
set fill_count [llength [$block getFills]]
puts "Metal fix: $fill_count fill shapes put back, against [llength $fills] before"

# Results
write_db $trial/trial.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $trial/trial.def
write_verilog -remove_cells [find_physical_only_masters] $trial/trial.v

# Extraction by corner
# Scaled as the ECO scales its own (scale_spef.tcl).
source [file join [file dirname [info script]] scale_spef.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $trial/trial.spef
scale_spef $trial/trial.spef $trial/trial_slow.spef 1.12
scale_spef $trial/trial.spef $trial/trial_fast.spef 0.88
read_spef -corner slow $trial/trial_slow.spef

# Slack after
set index 0
foreach choice $choices {
    set pin [get_pins [dict get $choice endpoint]]
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -corner slow] 0]
    set through 0
    foreach point [get_property $path points] {
        if {[string match "[dict get $choice spare]/*" [get_full_name [get_property $point pin]]]} {
            set through 1
        }
    }
    if {!$through} {
        error "Metal fix: the worst path into [dict get $choice endpoint] misses [dict get $choice spare]"
    }
    lset choices $index [dict replace $choice after [get_property $path slack]]
    set channel [open $path_report a]
    puts $channel "== after: [dict get $choice unit] [dict get $choice place]"
    close $channel
    report_checks -to $pin -path_delay max -corner slow -fields {capacitance slew fanout} -digits 3 >> $path_report
    incr index
}

# Report
set report [open $trial/metal_fix.rpt w]
set table [open $trial/metal_fix.tsv w]
puts $table [join {unit stage endpoint source master drive net spare distance_um reach_um before_ns after_ns} \t]
puts $report "Metal fix trial on a copy of the routed layout, timed in the sign-off mode func, derates included, at the slow corner"
puts $report "The spares change the function: each NAND2 or NOR2 takes both inputs from the old net and inverts it."
puts $report "um is the spare's distance from its source, reach that of the farthest cluster within\
    $::env(METAL_FIX_RADIUS) um, whose gates an earlier stage may have taken."
puts $report ""
puts $report [format "%-14s %-15s %-16s %5s %-18s %6s %6s %8s %8s %8s  %s" unit stage source drive spare um reach \
    before after lost endpoint]
foreach choice $choices {
    dict with choice {
        puts $report [format "%-14s %-15s %-16s %5s %-18s %6.1f %6.1f %8.3f %8.3f %8.3f  %s" $unit $place $master $drive \
            $spare $distance $reach $before $after [expr {$before - $after}] $endpoint]
        puts $table [join [list $unit $place $endpoint $source $master $drive $net $spare \
            [format %.1f $distance] [format %.1f $reach] [format %.4f $before] [format %.4f $after]] \t]
    }
}
puts $report ""
puts $report "Nets touched by the edits and routed again: [llength $touched_names]"
puts $report "Routing violations left: $violations"
puts $report "Antenna violations left: $antennas"
puts $report "Fill shapes: [llength $fills] before, $fill_count after"
puts $report "Paths before and after: $path_report"
close $table
close $report
puts "Metal fix report: $trial/metal_fix.rpt"

if {$violations || $antennas} {
    error "Metal fix: the routed trial has $violations routing and $antennas antenna violations"
}
