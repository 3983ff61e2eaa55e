# Metal fill of the die, kept off the SRAMs
# The routed ECO (eco.tcl) fills the finished layout, and the metal-fix trial
# (metal_fix_trial.tcl) fills its copy again after routing the touched nets,
# with the same rules, area and keep-out.
#
# The die is filled, not only the core: without the margin Metal1 and Metal4
# stayed under the kit's global density and three windows of Metal2 in the
# east under its local one. A band of 2 um along the die's edge stays free,
# because the abstract shows the layout as drawn there and the chip's wires
# reach the pins through it.
#
# The SRAMs' abstract has no Metal5, so the fill covers them on that layer.
# Every fill shape within 1 um of a macro is taken out again. The procedure
# returns the number of shapes so taken out.
proc fill_die {block rules_file} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set edge_band 2.0
    density_fill -rules $rules_file -area [list \
        [expr {double([$die xMin]) / $dbu + $edge_band}] [expr {double([$die yMin]) / $dbu + $edge_band}] \
        [expr {double([$die xMax]) / $dbu - $edge_band}] [expr {double([$die yMax]) / $dbu - $edge_band}]]

    set keep_out [expr {round(1.0 * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
        }
    }
    set removed 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        foreach box $macro_boxes {
            lassign $box x1 y1 x2 y2
            if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
    return $removed
}
