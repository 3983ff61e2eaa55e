# Spare cell clusters, placed and fixed ahead of global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set radius [expr {$::env(CAC_SPARE_RADIUS) * $dbu}]

# Cluster contents
# Kind, master and count, in the order in which the cells are packed. The
# pixel band is the densest area, so its clusters leave out the flops. The
# libraries' default fanout limit holds on the tie nets too.
namespace eval spare_cells {
    variable contents [list \
        flop sg13g2_sdfrbpq_1 2 \
        inv sg13g2_inv_1 4 \
        nand2 sg13g2_nand2_1 2 \
        nor2 sg13g2_nor2_1 2 \
        a21oi sg13g2_a21oi_1 1 \
        o21ai sg13g2_o21ai_1 1 \
        mux2 sg13g2_mux2_1 1 \
        xor2 sg13g2_xor2_1 1 \
        buf sg13g2_buf_4 1 \
        clock_buf $::env(CAC_SPARE_CLOCK_BUFFER) 1]
    variable band_kinds {flop}
    variable held_high {RESET_B}
    variable tie_fanout 8
    variable row_width 24.0
}

# Intervals
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc free_intervals {low high taken} {
    set free {}
    foreach interval [merge_intervals $taken] {
        lassign $interval taken_low taken_high
        if {$taken_low > $low} {
            lappend free [list $low [expr {min($taken_low, $high)}]]
        }
        set low [expr {max($low, $taken_high)}]
    }
    if {$low < $high} {
        lappend free [list $low $high]
    }
    return $free
}

# Rows and the room on them
source [file join [file dirname [info script]] free_spots.tcl]
free_spots::init
set row_height $free_spots::row_height

# Standard-cell areas
# The strips beside and between the SRAM columns run the core's full height.
# Within each column, every stretch between SRAMs that has rows is an area:
# the two channels and the pixel band, and any rows above or below the bank.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_boxes [$inst getBBox]
    }
}
set sram_rows [merge_intervals [lmap box $sram_boxes {list [$box yMin] [$box yMax]}]]
if {[llength $sram_rows] != 4} {
    error "Spare cells: SRAMs stand in [llength $sram_rows] rows, 4 expected"
}
set band [list [lindex $sram_rows 1 1] [lindex $sram_rows 2 0]]
set columns [merge_intervals [lmap box $sram_boxes {list [$box xMin] [$box xMax]}]]

set areas {}
foreach strip [free_intervals [$core xMin] [$core xMax] $columns] {
    lassign $strip x1 x2
    if {$x1 == [$core xMin]} {
        set name "west corridor"
    } elseif {$x2 == [$core xMax]} {
        set name "east strip"
    } else {
        set name "column gap"
    }
    lappend areas [list $name $x1 [$core yMin] $x2 [$core yMax]]
}
foreach column $columns {
    lassign $column x1 x2
    set side [expr {$x1 == [lindex $columns 0 0] ? "west" : "east"}]
    set taken {}
    foreach box $sram_boxes {
        if {[$box xMin] < $x2 && [$box xMax] > $x1} {
            lappend taken [list [$box yMin] [$box yMax]]
        }
    }
    foreach stretch [free_intervals [$core yMin] [$core yMax] $taken] {
        lassign $stretch y1 y2
        if {![free_spots::rows_in $x1 $y1 $x2 $y2]} {
            continue
        }
        if {$stretch eq $band} {
            set name "pixel band"
        } elseif {$y1 == [$core yMin]} {
            set name "below the bank"
        } elseif {$y2 == [$core yMax]} {
            set name "above the bank"
        } elseif {$y2 <= [lindex $band 0]} {
            set name "south channel"
        } else {
            set name "north channel"
        }
        lappend areas [list "$name, $side" $x1 $y1 $x2 $y2]
    }
}

# Read data paths
# Beside the two SRAM rows that border the pixel band, the corridor and the
# column gap carry the read data between the channels and the band. A trial
# with clusters there left over 100,000 violations at every pass of detailed
# routing (4,374 at the first pass without them), so the clusters of the
# corridor and the gap stand clear of those stretches.
foreach area $areas {
    lassign $area name x1 y1 x2 y2
    if {$name in {"west corridor" "column gap"}} {
        foreach row [lrange $sram_rows 1 2] {
            free_spots::keep_out $x1 [lindex $row 0] $x2 [lindex $row 1]
        }
    }
}

# Cluster layout
# The cells fill rows of at most 24 um, each tie cell in front of the first
# input that it holds, and the rows stand one above the other.
proc spare_cells::layout {kinds} {
    variable contents
    variable held_high
    variable tie_fanout
    variable row_width
    set db [ord::get_db]
    set cells {}
    set low_inputs 0
    set ties 0
    foreach {kind master count} $contents {
        if {$kind ni $kinds} {
            continue
        }
        set master [$db findMaster $master]
        for {set index 0} {$index < $count} {incr index} {
            set low {}
            set high {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getName] in $held_high} {
                    lappend high [$mterm getName]
                } else {
                    lappend low [$mterm getName]
                }
            }
            if {[llength $high] && ![dict exists $cells tiehi_0]} {
                dict set cells tiehi_0 [list [$db findMaster sg13g2_tiehi] {} {}]
            }
            foreach pin $low {
                if {$low_inputs % $tie_fanout == 0} {
                    dict set cells tielo_$ties [list [$db findMaster sg13g2_tielo] {} {}]
                    incr ties
                }
                incr low_inputs
            }
            dict set cells ${kind}_$index [list $master $low $high]
        }
    }
    set limit [expr {$row_width * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set rows {{}}
    set width 0
    foreach {name cell} $cells {
        set cell_width [[lindex $cell 0] getWidth]
        if {$width + $cell_width > $limit} {
            lappend rows {}
            set width 0
        }
        lset rows end [concat [lindex $rows end] [list $name]]
        incr width $cell_width
    }
    return [list $cells $rows]
}

proc spare_cells::width {cells rows} {
    set widest 0
    foreach row $rows {
        set width 0
        foreach name $row {
            incr width [[lindex [dict get $cells $name] 0] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

# Coverage
# The farthest point of a box, on a 2 um grid, from the nearest centre
proc samples {low high step} {
    set values {}
    for {set value $low} {$value < $high} {incr value $step} {
        lappend values $value
    }
    return [lappend values $high]
}

proc farthest_point {x1 y1 x2 y2 centres} {
    set step [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set farthest 0.0
    foreach x [samples $x1 $x2 $step] {
        foreach y [samples $y1 $y2 $step] {
            set nearest inf
            foreach centre $centres {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    return $farthest
}

# Cluster places
# One row of clusters on each area's centre line. With the half-width w
# across the line, a pitch p with (p/2)^2 + w^2 <= r^2 keeps every point of
# the area within r of a centre. A cluster stands on whole rows and sites,
# up to half a row from its target, or further where the spot is taken, so
# an area whose farthest point still lies beyond r gets one cluster more.
set search [expr {60 * $dbu}]
set clusters {}
set summary {}
foreach area $areas {
    lassign $area name x1 y1 x2 y2
    set along [expr {max($x2 - $x1, $y2 - $y1)}]
    set across [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$across / 2.0 >= $radius} {
        error [format "Spare cells: the %s is %.1f um wide, too wide for one row of clusters" \
            $name [expr {double($across) / $dbu}]]
    }
    set count [expr {int(ceil($along / (2.0 * sqrt($radius ** 2 - ($across / 2.0) ** 2))))}]
    set kinds [lmap {kind master number} $spare_cells::contents {
        expr {[string match "pixel band*" $name] && $kind in $spare_cells::band_kinds ? [continue] : $kind}
    }]
    lassign [spare_cells::layout $kinds] cells rows
    set width [spare_cells::width $cells $rows]
    set height [expr {[llength $rows] * $row_height}]

    for {set tries 0} {$tries < 3} {incr tries} {
        set pitch [expr {double($along) / $count}]
        set spots {}
        set centres {}
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {($index + 0.5) * $pitch}]
            if {$x2 - $x1 >= $y2 - $y1} {
                set target [list [expr {$x1 + $offset}] [expr {($y1 + $y2) / 2.0}]]
            } else {
                set target [list [expr {($x1 + $x2) / 2.0}] [expr {$y1 + $offset}]]
            }
            set spot [free_spots::take {*}$target $width [llength $rows] $search]
            if {$spot eq {}} {
                error [format "Spare cells: no room for a cluster within %.0f um of (%.1f, %.1f) um in the %s" \
                    [expr {$search / $dbu}] [expr {[lindex $target 0] / $dbu}] [expr {[lindex $target 1] / $dbu}] $name]
            }
            lassign $spot x y
            lappend spots $spot
            lappend centres [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
        }
        set farthest [farthest_point $x1 $y1 $x2 $y2 $centres]
        if {$farthest <= $radius} {
            break
        }
        free_spots::release $count
        incr count
    }
    if {$farthest > $radius} {
        error [format "Spare cells: a point of the %s lies %.1f um from its nearest cluster" $name [expr {$farthest / $dbu}]]
    }
    foreach spot $spots {
        lappend clusters [list $cells $rows $spot]
    }
    lappend summary [format "Spare cells: %-20s %6.1f x %6.1f um, %2d clusters, pitch %5.1f um, %3d cells, farthest point %5.1f um" \
        $name [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] $count \
        [expr {$pitch / $dbu}] [expr {$count * [dict size $cells]}] [expr {$farthest / $dbu}]]
}

# Cells
# Every input is tied, so that no gate floats, and the outputs stay open.
set index 0
foreach cluster $clusters {
    lassign $cluster cells rows spot
    lassign $spot x0 y0
    set insts {}
    set row_y $y0
    foreach row $rows {
        set x $x0
        foreach name $row {
            set master [lindex [dict get $cells $name] 0]
            set inst [odb::dbInst_create $block $master spare_${index}_$name]
            $inst setOrient [free_spots::orient $row_y]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            dict set insts $name $inst
            incr x [$master getWidth]
        }
        incr row_y $row_height
    }

    set low_net ""
    set low_loads 0
    set ties 0
    foreach {name cell} $cells {
        lassign $cell master low high
        set inst [dict get $insts $name]
        foreach pin $low {
            if {$low_loads % $spare_cells::tie_fanout == 0} {
                set low_net [odb::dbNet_create $block spare_${index}_low_$ties]
                [[dict get $insts tielo_$ties] findITerm L_LO] connect $low_net
                incr ties
            }
            [$inst findITerm $pin] connect $low_net
            incr low_loads
        }
        foreach pin $high {
            set high_net [$block findNet spare_${index}_high]
            if {$high_net eq "NULL"} {
                set high_net [odb::dbNet_create $block spare_${index}_high]
                [[dict get $insts tiehi_0] findITerm L_HI] connect $high_net
            }
            [$inst findITerm $pin] connect $high_net
        }
    }
    incr index
}

# Supply, and nothing may size, buffer, remove or move them
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# Summary
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        incr total_cells
        set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [join $summary \n]
puts [format "Spare cells: %d clusters, %d cells of %.0f um2" [llength $clusters] $total_cells $total_area]
