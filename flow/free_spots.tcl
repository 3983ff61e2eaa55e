# Free spots on the rows for cells that are placed by hand and fixed

namespace eval free_spots {
    variable sites {}
    variable row_bottoms {}
    variable row_height 0
    variable site_width 0
    variable obstacles {}
}

# Rows by height, each with the segments that cut_rows left and their
# orientation, and the boxes that a fixed cell must not touch: fixed cells,
# hard blockages and signal pins. The SRAM halos have no rows, and the supply
# pins are the TopMetal1 straps over the rows.
proc free_spots::init {} {
    variable sites {}
    variable row_bottoms
    variable row_height
    variable site_width
    variable obstacles {}
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend sites [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set row_height [$box dy]
        set site_width [[$row getSite] getWidth]
    }
    set row_bottoms [lsort -integer [dict keys $sites]]
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            add_obstacle [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            add_obstacle [$blockage getBBox]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                add_obstacle $box
            }
        }
    }
}

proc free_spots::add_obstacle {box} {
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_spots::keep_out {x1 y1 x2 y2} {
    variable obstacles
    lappend obstacles [list $x1 $y1 $x2 $y2]
}

# The last blocks taken are given back.
proc free_spots::release {count} {
    variable obstacles
    set obstacles [lrange $obstacles 0 end-$count]
}

proc free_spots::orient {y} {
    variable sites
    return [lindex [dict get $sites $y] 0 2]
}

# Any row inside the box
proc free_spots::rows_in {x1 y1 x2 y2} {
    variable sites
    variable row_height
    dict for {y segments} $sites {
        if {$y < $y1 || $y + $row_height > $y2} {
            continue
        }
        foreach segment $segments {
            if {[lindex $segment 0] < $x2 && [lindex $segment 1] > $x1} {
                return 1
            }
        }
    }
    return 0
}

proc free_spots::fits {x y width rows} {
    variable sites
    variable row_bottoms
    variable row_height
    variable site_width
    variable obstacles
    set index [lsearch -exact -integer $row_bottoms $y]
    if {$index < 0} {
        return 0
    }
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [lindex $row_bottoms [expr {$index + $row}]]
        if {$row_y ne [expr {$y + $row * $row_height}]} {
            return 0
        }
        set inside 0
        foreach segment [dict get $sites $row_y] {
            lassign $segment x1 x2
            if {$x1 <= $x && $x + $width <= $x2 && ($x - $x1) % $site_width == 0} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set top [expr {$y + $rows * $row_height}]
    foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$x1 < $x + $width && $x2 > $x && $y1 < $top && $y2 > $y} {
            return 0
        }
    }
    return 1
}

# The free spot for a block of whole rows whose centre lies nearest the
# target, within the search distance; the block is then taken. Returns the
# lower left corner, or nothing.
proc free_spots::take {target_x target_y width rows search} {
    variable row_bottoms
    variable row_height
    variable site_width
    variable obstacles
    set core [[ord::get_db_block] getCoreArea]
    set height [expr {$rows * $row_height}]
    set candidates {}
    foreach y $row_bottoms {
        set dy [expr {$y + $height / 2.0 - $target_y}]
        if {abs($dy) > $search} {
            continue
        }
        set first [expr {[$core xMin] + round(($target_x - $width / 2.0 - $search - [$core xMin]) / $site_width) * $site_width}]
        for {set x $first} {$x <= $target_x - $width / 2.0 + $search} {incr x $site_width} {
            lappend candidates [list [expr {hypot($x + $width / 2.0 - $target_x, $dy)}] $x $y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[fits $x $y $width $rows]} {
            lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            return [list $x $y]
        }
    }
    return {}
}
