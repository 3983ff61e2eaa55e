# Scan chains of cac, stitched by location after global placement
# Chain k runs from scan_in[k] to scan_out[k]. Chains 0 to 6 take the clk_pix
# flops and chain 7 the clk_reg flops, so that no chain mixes clocks.

set block [ord::get_db_block]
set chain_clocks {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_reg}

# Clock port behind a clock pin
# Only buffers, inverters and clock gates are followed, so a clock that
# comes from anything else is reported as having no port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        switch [[$driver getMTerm] getName] {
            GCLK { set iterm [$inst findITerm CLK] }
            X - Y { set iterm [$inst findITerm A] }
            default { return "" }
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Synchronizer first stage
# A flop whose Q feeds nothing but the D pin of another flop in the same
# instance is taken for the first stage of a synchronizer, which must never
# end a chain.
proc instance_scope {name} {
    return [string range $name 0 [string last . $name]]
}

proc first_sync_stage {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return 0
    }
    set scope [instance_scope [$flop getName]]
    return [expr {$scope ne "" && $scope eq [instance_scope [[[lindex $loads 0] getInst] getName]]}]
}

# Hilbert curve index
# Flops are ordered along a Hilbert curve over the die, which keeps each
# chain compact and its links short.
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Scan flops by clock
# Spare flops have every input tied and stay off the chains.
set die [$block getDieArea]
set scale [expr {1023.0 / max([$die dx], [$die dy])}]
set skip_spares [expr {[info exists ::env(CAC_SPARE_CELLS)] && $::env(CAC_SPARE_CELLS)}]
foreach clock [lsort -unique $chain_clocks] {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    if {$skip_spares && [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
        error "Scan stitch: [$inst getName] is clocked by '$clock', which has no chain"
    }
    set box [$inst getBBox]
    set x [expr {int((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}]
    set y [expr {int((([$box yMin] + [$box yMax]) / 2 - [$die yMin]) * $scale)}]
    lappend flops($clock) [list [hilbert_index 10 $x $y] $inst]
}

# Chains
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set members [lsearch -all -exact $chain_clocks $clock]
    set ordered {}
    foreach entry [lsort -integer -index 0 $flops($clock)] {
        lappend ordered [lindex $entry 1]
    }
    set total [llength $ordered]
    set start 0
    set count 0
    foreach chain $members {
        incr count
        set end [expr {($total * $count) / [llength $members]}]
        set links [lrange $ordered $start [expr {$end - 1}]]
        set start $end
        set last [expr {[llength $links] - 1}]
        while {$last >= 0 && [first_sync_stage [lindex $links $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "Scan stitch: chain $chain in $clock has no flop to end on"
        }
        set links [concat [lreplace $links $last $last] [list [lindex $links $last]]]
        dict set chains $chain $links
    }
}

# Unloaded drivers
# The tie-off that held a scan output low is removed with its buffers once
# the port is taken away from it.
proc remove_unloaded_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_unloaded_drivers $input
            }
        }
    }
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain links} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "Scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set link 0
    foreach flop $links {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$link"]
            $q connect $net
        }
        incr link
    }

    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        remove_unloaded_drivers $old_net
    }
    $scan_out connect $net

    set clock [lindex $chain_clocks $chain]
    set message [format "chain %d %s %d flops, first %s, last %s" $chain $clock \
        [llength $links] [[lindex $links 0] getName] [[lindex $links end] getName]]
    puts "Scan stitch: $message"
    puts $report $message
}
close $report
