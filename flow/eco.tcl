# Timing and electrical ECO on the routed and filled design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CAC_ECO_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(CAC_ECO_SETUP_MARGIN)
} elseif {[info exists ::env(CAC_REPAIR_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(CAC_REPAIR_SETUP_MARGIN)
}

# Parasitics by corner
# The repairs time the extracted wires of the finish stage, scaled for each
# corner by scale_spef.tcl.
source [file join [file dirname [info script]] scale_spef.tcl]

proc read_corner_parasitics {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [file rootname $spef]_$corner.spef
        scale_spef $spef $scaled $scale
        read_spef -corner $corner $scaled
    }
}

read_corner_parasitics $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/7_eco.rpt

proc report_state {title file} {
    set channel [open $file a]
    puts $channel "== $title"
    close $channel
    report_worst_slack -max >> $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

file delete $report
report_state "routed" $report

# Net signatures
# A net's pins and the places of their instances; a net whose signature
# changes in the repair is routed again.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Repair
# Fill goes first, so that new and resized cells find room, and comes back
# after routing. Hold is repaired only below 50 ps here, against the flow's
# 100 ps before routing: with that margin a trial ECO padded 73 ends that
# met hold already, with 1,327 buffers.
set hold_margin 0.05
remove_fillers
set before [net_signatures $block]
global_route -start_incremental

# Inputs that repair left bare
# Timing repair before routing may take out an input's buffer and drive
# logic from the port again (pix_in_valid in a test revision). Such an input
# gets a buffer beside its pin, in front of all its loads. Buffers, inverters
# and delay cells count as the port's buffer, antenna diodes stay on the
# port's net, and clock ports are the tree's.
source [file join [file dirname [info script]] buffer_loads.tcl]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set bare_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    set bare 0
    foreach iterm $loads {
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set buffer [buffer_loads $port_buffer_master "eco_port_buffer_$bare_inputs" "eco_port_buffer_net_$bare_inputs" \
        $net $loads]
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$port_buffer_master getWidth]))}] \
        [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$port_buffer_master getHeight]))}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts "ECO: input [$bterm getName] gets a buffer"
    incr bare_inputs
}
puts "ECO: $bare_inputs bare inputs buffered"

# Reset release trees
# In the speed grade the repair leaves the nets from each reset's source to
# the clear pins alone. Its buffering against crosstalk strung 119 of them
# into chains and cost 3.2 ns of recovery, which the tree built before
# routing meets.
if {[info exists ::env(CAC_ECO_KEEP_RESET_TREES)]} {
    set reset_nets {}
    foreach iterm [$block getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
            dict set reset_nets [[$iterm getNet] getName] 1
        }
    }
    set queue [dict keys $reset_nets]
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|mux2)_} [[$driver_inst getMaster] getName]]} {
            continue
        }
        foreach input [$driver_inst getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $reset_nets [$input_net getName]]} {
                dict set reset_nets [$input_net getName] 1
                lappend queue [$input_net getName]
            }
        }
    }
    set_dont_touch [get_nets [dict keys $reset_nets]]
    puts "ECO: [dict size $reset_nets] reset release nets kept"
}

repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Launch leaves of the ends still short
# The repair leaves clock nets alone, so an end that stays short because its
# launch register's clock comes late keeps failing. In the grade the window's
# gated branch reached a register of sharpness stage 3's worst path 0.25 ns
# after the stage's own, through a leaf of drive 4 with eight registers.
# Each such leaf gets the next larger buffer, setup is repaired again, and the
# hold repair below takes up what the earlier launch costs. No revision sets
# CAC_ECO_LAUNCH_LEAVES now that the grade's tree repair keeps more in hand.
if {[info exists ::env(CAC_ECO_LAUNCH_LEAVES)]} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set leaves [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0.0] {
        set start [get_property $path startpoint]
        if {[get_property $start direction] ne "output" || [catch {get_cells -of_objects $start} start_cell]} {
            continue
        }
        set clock_pin [[$block findInst [get_full_name $start_cell]] findITerm CLK]
        if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set leaf [[$net getFirstOutput] getInst]
        if {[lsearch -exact $sizes [[$leaf getMaster] getName]] >= 0} {
            dict set leaves [$leaf getName] $leaf
        }
    }
    dict for {name leaf} $leaves {
        set size [lsearch -exact $sizes [[$leaf getMaster] getName]]
        if {$size < [llength $sizes] - 1} {
            puts "ECO: launch leaf $name from [lindex $sizes $size] to [lindex $sizes $size+1]"
            replace_cell [get_cells $name] [lindex $sizes $size+1]
        }
    }
    if {[dict size $leaves]} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    }
}
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: $touched nets changed and are routed again"
global_route -end_incremental

# Routing
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Metal fill
# Fill goes in after the ECO's own routing, so that no new cell or wire
# meets it. The kit's rules are cut down to the layers of CAC_FILL_LAYERS,
# since TopMetal1 and TopMetal2 are filled with the chip's grid.
set fill_source [open $::env(FILL_CONFIG)]
set fill_rules [read $fill_source]
close $fill_source
set fill_layers [regexp -all -inline {"(\w+)"\s*:\s*\{\s*"layer"} $fill_rules]
foreach {match layer} $fill_layers {
    if {$layer ni $::env(CAC_FILL_LAYERS)} {
        regsub ",?\\s*\"$layer\"\\s*:\\s*\\{\[^{}\]*\\{\[^{}\]*\\}\\s*\\}" $fill_rules {} fill_rules
    }
}
foreach layer $::env(CAC_FILL_LAYERS) {
    if {![regexp "\"$layer\"\\s*:" $fill_rules]} {
        error "ECO: the fill rules have no entry for $layer"
    }
}
if {[regexp {\{\s*,} $fill_rules]} {
    error "ECO: the fill rules were cut wrongly"
}
set fill_file $::env(RESULTS_DIR)/7_eco_fill.json
set fill_output [open $fill_file w]
puts $fill_output $fill_rules
close $fill_output

# Metal fill (die_fill.tcl), and its shapes counted by layer
source [file join [file dirname [info script]] die_fill.tcl]
set removed [fill_die $block $fill_file]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set fill_count [dict create]
set fill_area [dict create]
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    dict incr fill_count $layer
    set area [expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
    if {[dict exists $fill_area $layer]} {
        set area [expr {$area + [dict get $fill_area $layer]}]
    }
    dict set fill_area $layer $area
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts "ECO: $removed fill shapes over the SRAMs removed"
dict for {layer count} $fill_count {
    puts [format "ECO: fill on %s, %d shapes, %.0f um2, %.1f%% of the die" $layer $count \
        [dict get $fill_area $layer] [expr {100.0 * [dict get $fill_area $layer] / $die_area}]]
}

# Results
# The database and DEF are written ahead of extraction, which drops the
# router's patches. As in the finish stage, the DEF leaves out the routing
# obstructions.
write_db $::env(RESULTS_DIR)/7_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/7_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_corner_parasitics $::env(RESULTS_DIR)/7_eco.spef
report_state "after the ECO" $report
report_clock_skew >> $report
report_clock_latency >> $report
report_design_area >> $report
source [file join [file dirname [info script]] sram_clock.tcl]
report_sram_clock "after the ECO" $::env(REPORTS_DIR)/7_sram_lead.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_branches "after the ECO" $::env(REPORTS_DIR)/7_clock_branches.rpt
report_reset_tree u_pix_reset.synced "after the ECO" $::env(REPORTS_DIR)/7_reset_tree.rpt
puts "ECO report: $report"
