# SRAM bank of cac: two columns of four in the west part of the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    error "Macro placement: [llength $srams] instances of $sram_master found, 8 expected"
}

# Bank geometry
# The corridor on the west and the gap between the columns carry the read
# data north and south on Metal2 and Metal4, which cannot cross an SRAM. The
# channels hold each macro's capture, address and write-data registers.
# Wider gaps moved the global-route overflow into the channels and took
# width from the east part, which the vote and transfer filter need.
set corridor 100.0
set column_gap 70.0
set channel_height 110.0

set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The pixel band must be at least a channel high and the east part at least
# a corridor wide.
set band_height [expr {$core_height - 4 * $sram_height - 2 * $channel_height}]
set east_width [expr {$core_width - $corridor - 2 * $sram_width - $column_gap}]
if {$band_height < $channel_height || $east_width < $corridor} {
    error [format "Macro placement: core %.1f x %.1f um leaves a pixel band of %.1f um and an east part of %.1f um" \
        $core_width $core_height $band_height $east_width]
}

# Columns
set west_x [expr {$core_x + ceil($corridor / $site_width) * $site_width}]
set east_x [expr {$west_x + ceil(($sram_width + $column_gap) / $site_width) * $site_width}]

# Rows, from the north
# Each pair of rows faces its channel: the lower row is mirrored so that its
# pins, on the bottom edge in R0, point up into the channel.
set rows {}
foreach {offset orientation} [list \
    [expr {$core_height - $sram_height}] R0 \
    [expr {2 * $sram_height + $channel_height + $band_height}] MX \
    [expr {$sram_height + $channel_height}] R0 \
    0.0 MX] {
    lappend rows [expr {$core_y + floor($offset / $row_height) * $row_height}] $orientation
}

# Placement
# Sorted names fill the rows from the north, west column first, so that the
# two halves of a line store share a row.
set index 0
foreach {y orientation} $rows {
    foreach x [list $west_x $east_x] {
        set name [lindex $srams $index]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        incr index
    }
}

# Corridor and column gap
# Soft blockages keep the placer out of the corridor and the gap beside the
# SRAMs, which carry the read data to the pixel band; buffers may still go
# there. Both are taken from the macros as placed.
set west_edges {}
set east_edges {}
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    lappend west_edges [$box xMin]
    lappend east_edges [$box xMax]
}
set corridor_x1 [$core xMin]
set corridor_x2 [lindex [lsort -integer $west_edges] 0]
set gap_x1 [lindex [lsort -integer $east_edges] 0]
set gap_x2 [lindex [lsort -integer $west_edges] end]
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] != $gap_x1} {
        continue
    }
    foreach {x1 x2} [list $corridor_x1 $corridor_x2 $gap_x1 $gap_x2] {
        set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
        $blockage setSoft
    }
}

puts [format "Macro placement: columns at x %.2f and %.2f um, channels %.1f um, pixel band %.1f um, east part %.1f um" \
    $west_x $east_x $channel_height $band_height $east_width]
