# Revision bit cells: one sg13g2_tiehi and one sg13g2_tielo for each bit of the
# ID register's revision field, of which only one output is wired. A metal
# change can then set the revision by moving one connection per bit.

source [file join [file dirname [info script]] free_spots.tcl]

# Bits by the instance that holds the pair
proc revision_bits {} {
    set bits {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $::env(CAC_REVISION_CELLS) $name]} {
            dict lappend bits [string range $name 0 [expr {[string last . $name] - 1}]] $inst
        }
    }
    if {[dict size $bits] == 0} {
        error "Revision cells: no instance matches $::env(CAC_REVISION_CELLS)"
    }
    dict for {bit insts} $bits {
        set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
        if {$masters ne {sg13g2_tiehi sg13g2_tielo}} {
            error "Revision cells: $bit holds $masters, one sg13g2_tiehi and one sg13g2_tielo expected"
        }
    }
    return $bits
}

# Output net of a tie cell, if anything is on it besides the cell
proc tie_load_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [llength [$net getITerms]] > 1} {
            return $net
        }
    }
    return ""
}

# Wired cell first, then the open one
proc revision_pair {bit insts} {
    set wired [lmap inst $insts {expr {[tie_load_net $inst] ne "" ? $inst : [continue]}}]
    if {[llength $wired] != 1} {
        error "Revision cells: $bit has [llength $wired] wired outputs, 1 expected"
    }
    set open [lmap inst $insts {expr {$inst in $wired ? [continue] : $inst}}]
    return [concat $wired $open]
}

# Kept through the floorplan step
# Dead logic removal would take out the open cell, and the tie fanout repair
# would replace the wired one by a new cell at its load, so both cells and
# the wired net are marked dont_touch before either runs.
proc keep_revision_cells {} {
    dict for {bit insts} [revision_bits] {
        lassign [revision_pair $bit $insts] wired open
        $wired setDoNotTouch 1
        $open setDoNotTouch 1
        [tie_load_net $wired] setDoNotTouch 1
        puts "Revision cells: $bit kept, [[$wired getMaster] getName] wired and [[$open getMaster] getName] open"
    }
}

# Pairs after global placement
# The open cell goes beside the wired one, which the placer put next to the
# register read multiplexer, and both are fixed there so that legalization
# cannot part them.
proc place_revision_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    free_spots::init
    dict for {bit insts} [revision_bits] {
        lassign [revision_pair $bit $insts] wired open
        set box [$wired getBBox]
        set placed_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set placed_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set width [expr {[[$wired getMaster] getWidth] + [[$open getMaster] getWidth]}]
        set spot [free_spots::take [expr {$placed_x + [[$open getMaster] getWidth] / 2.0}] $placed_y \
            $width 1 [expr {20 * $dbu}]]
        if {$spot eq {}} {
            error "Revision cells: no room for $bit within 20 um of its wired cell"
        }
        lassign $spot x y
        set orient [free_spots::orient $y]
        foreach inst [list $wired $open] {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
        set box [$wired getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set loads [lmap iterm [[tie_load_net $wired] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
        }]
        set load_box [[lindex $loads 0] getBBox]
        puts [format "Revision cells: %s at (%.2f, %.2f) um, %.1f um from the global place of %s, %.1f um from its load %s" \
            $bit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {hypot($x - $placed_x, $y - $placed_y) / $dbu}] [$wired getName] \
            [expr {hypot($x - ([$load_box xMin] + [$load_box xMax]) / 2.0, $y - ([$load_box yMin] + [$load_box yMax]) / 2.0) / $dbu}] \
            [[lindex $loads 0] getName]]
    }
}
