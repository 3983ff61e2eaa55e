# Global routing capacity of cac, and antenna diodes at the SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Bank outline
set column_lefts {}
set column_rights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    lappend column_lefts [$box xMin]
    lappend column_rights [$box xMax]
}
set column_lefts [lsort -integer -unique $column_lefts]
set column_rights [lsort -integer -unique $column_rights]
if {[llength $column_lefts] != 2} {
    error "Route setup: SRAMs stand in [llength $column_lefts] columns, 2 expected"
}

# Gcell size
# A gcell is 15 Metal2 tracks wide. The regions below stop two gcells short
# of the gap, where the channels turn into it, and one short of the die's
# east edge, since a gcell that a region only touches is cut as a whole.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set track_grid [$block findTrackGrid $metal2]
set pitch [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]
set gcell [expr {15 * $pitch}]

set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set west_x1 [expr {double([lindex $column_lefts 0]) / $dbu}]
set west_x2 [expr {double([lindex $column_rights 0] - 2 * $gcell) / $dbu}]
set east_x1 [expr {double([lindex $column_lefts 1] + 2 * $gcell) / $dbu}]
set east_x2 [expr {double([$die xMax] - $gcell) / $dbu}]

# Layers
# The column gap and the west corridor are the only ways north and south
# past the SRAM rows, on Metal2 and Metal4. They hold no pins to reach, so
# they keep the whole of both layers, and the reserve for pin access is
# taken only over the SRAM columns and the east part. With the fixed
# adjustments of fastroute.tcl, which placement plans with, the gap was
# short by about 80 tracks beside each inner SRAM row.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
foreach region [list [list $west_x1 0 $west_x2 $die_top] [list $east_x1 0 $east_x2 $die_top]] {
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.25
    set_global_routing_region_adjustment $region -layer Metal4 -adjustment 0.05
}
puts [format "Route setup: full Metal2 and Metal4 west of %.1f um and from %.1f to %.1f um" \
    $west_x1 $west_x2 $east_x1]

source [file join [file dirname [info script]] macro_antennas.tcl]
