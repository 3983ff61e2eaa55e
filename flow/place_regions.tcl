# Placement regions of the pixel band and the line stores, ahead of global placement

# Spare cells come first, so that their area counts in the regions.
if {[info exists ::env(CAC_SPARE_CELLS)] && $::env(CAC_SPARE_CELLS)} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Members
# Registers and SRAMs keep their RTL names, gates do not. A gate joins a
# region when every register or SRAM that its output reaches through other
# gates matches the region's pattern, so that adder trees, muxes and tie
# cells go with what they feed. Scan inputs do not count.
proc feeds_only {inst pattern} {
    set name [$inst getName]
    if {[info exists ::region_gates($name)]} {
        return $::region_gates($name)
    }
    set ::region_gates($name) 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            if {[is_register $load_inst]} {
                if {[[$load getMTerm] getName] in {SCD SCE}} {
                    continue
                }
                if {![regexp $pattern [$load_inst getName]]} {
                    return 0
                }
            } elseif {![feeds_only $load_inst $pattern]} {
                return 0
            }
            incr loads
        }
    }
    set ::region_gates($name) [expr {$loads > 0}]
    return $::region_gates($name)
}

proc region_members {pattern} {
    array unset ::region_gates
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
            continue
        }
        if {[is_register $inst] ? [regexp $pattern [$inst getName]] : [feeds_only $inst $pattern]} {
            lappend members $inst
        }
    }
    return $members
}

proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc add_region {name members x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set area [cell_area $members]
    set spares ""
    if {[info exists ::env(CAC_SPARE_CELLS)] && $::env(CAC_SPARE_CELLS)} {
        lassign [spare_area $x1 $y1 $x2 $y2] spare_count spare_area
        if {$spare_count > 0} {
            set area [expr {$area + $spare_area}]
            set spares [format " and %d spare cells of %.0f um2" $spare_count $spare_area]
        }
    }
    puts [format "Placement regions: %s, %.1f %.1f to %.1f %.1f um, %d cells%s of %.0f um2, %.0f%% of its area" \
        $name [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] \
        [expr {double($y2) / $dbu}] [llength $members] $spares $area \
        [expr {100.0 * $area * $dbu * $dbu / (double($x2 - $x1) * ($y2 - $y1))}]]
}

# Fixed spare cells inside a region take its room as its members do.
proc spare_area {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            incr count
            set area [expr {$area + double($dx) * $dy / $dbu / $dbu}]
        }
    }
    return [list $count $area]
}

# SRAM rows
# The bank stands in four rows, and the pixel band lies between the second
# and the third from the south.
set srams {}
set row_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        set box [$inst getBBox]
        dict set row_tops [$box yMin] [$box yMax]
    }
}
set row_bottoms [lsort -integer [dict keys $row_tops]]
if {[llength $row_bottoms] != 4} {
    error "Placement regions: SRAMs stand in [llength $row_bottoms] rows, 4 expected"
}

# Pixel band
# The window, the sharpness lanes and the low-pass filters stay in the band.
# Spread into the channels, the lanes read the window round the SRAM rows
# through the column gap, which overflowed at the channels' mouths. The
# placer keeps every other cell out of a region, so the band ends at the
# bank's east edge: over the whole width it cut the east part in two, and
# the final revision's vote and transfer filter overflowed there.
set band_y1 [dict get $row_tops [lindex $row_bottoms 1]]
set band_y2 [lindex $row_bottoms 2]
set bank_x2 [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
add_region pixel_band [region_members {^u_(window|sharpness)\.|^u_transfer\.g_lowpass\\?\[}] \
    [$core xMin] $band_y1 $bank_x2 $band_y2

# Line stores
# The capture, address and write-data registers of each SRAM stay in a strip
# in front of its pins, R0 below the SRAM and MX above it. Left free, the
# placer pulled capture registers up to 1 mm along the channel towards the
# window, and the SRAM read, which has the least setup slack, carried that
# wire. The strip reaches from the SRAM's edge over the halo, where rows are
# cut, and then far enough to hold its members at half density.
foreach inst $srams {
    set scope [string range [$inst getName] 0 [string last .u_sram. [$inst getName]]]
    set members [region_members "^[string map {\\ \\\\ [ \\\[ ] \\\] . \\.} $scope]"]
    set box [$inst getBBox]
    set above [expr {[$inst getOrient] eq "MX"}]
    set halo [expr {[$core dy]}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$above && [$row_box yMin] >= [$box yMax]} {
            set halo [expr {min($halo, [$row_box yMin] - [$box yMax])}]
        } elseif {!$above && [$row_box yMax] <= [$box yMin]} {
            set halo [expr {min($halo, [$box yMin] - [$row_box yMax])}]
        }
    }
    set depth [expr {$halo + round(2.0 * [cell_area $members] * $dbu * $dbu / [$box dx])}]
    if {$above} {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + $depth}]
    } else {
        set y1 [expr {[$box yMin] - $depth}]
        set y2 [$box yMin]
    }
    regexp {g_store\\?\[(\d+)\\?\]\.u_store\.g_macro\\?\[(\d+)\\?\]} $scope -> store macro
    add_region line_store_${store}_$macro $members [$box xMin] $y1 [$box xMax] $y2
}
