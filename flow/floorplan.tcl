# Die and core of cac, sized from the netlist's own cell area

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set utilization 0.50
set aspect_ratio 1.6
set margin_x 10.08
set margin_y 11.34

# Cell area of the scan-inserted netlist
# Flops are counted as the scan twins that scan_swap.tcl puts in their place,
# since the utilization target holds for the netlist after scan insertion.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core outline
# Width and height are rounded to whole sites and rows.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {$macro_area + $cell_area / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]

# Frozen outline
# From RTL freeze on, the core keeps the size that the base netlist gave, so that
# the final revision fills the same outline.
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
    lassign $::env(FROZEN_CORE_SIZE) core_width core_height
}

# Die
# The margins are whole tracks in x and whole rows in y, which keeps the
# core on both grids.
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: scan cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# Revision bit cells of the speed grade
if {[info exists ::env(CAC_REVISION_CELLS)] && $::env(CAC_REVISION_CELLS) ne ""} {
    source [file join [file dirname [info script]] revision_cells.tcl]
    keep_revision_cells
}
