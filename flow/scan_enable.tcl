# Buffer tree of scan_en, clustered by location, with fanout 8 at each level

set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8

# Buffer of a level, by its height above the enable pins
proc tree_master {level} {
    set names {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set index [expr {min($level, [llength $names] - 1)}]
    return [[ord::get_db] findMaster [lindex $names $index]]
}

# Repeaters of the old chain, buffers and inverters alike
proc repeater_output {inst} {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name]} {
        return X
    }
    if {[string match sg13g2_inv_* $name]} {
        return Y
    }
    return ""
}

# Old chain
# Placement repair buffers the enable as one long chain of buffers and
# inverters, which gives the flops at its far end a slow and late edge, so
# the chain is taken out. Every other load is a pin for the new tree, kept
# with the parity of the inverters in front of it.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set pending [list $port_net 0]
set old_repeaters {}
set old_nets {}
set sinks {0 {} 1 {}}
while {[llength $pending]} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output ne ""} {
            lappend old_repeaters $inst
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending $next [expr {$output eq "Y" ? 1 - $parity : $parity}]
                lappend old_nets $next
            }
        } else {
            dict lappend sinks $parity $iterm
        }
    }
}

foreach parity {0 1} {
    foreach iterm [dict get $sinks $parity] {
        $iterm disconnect
    }
}
foreach inst $old_repeaters {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts [format "Scan enable: %d pins, %d of them inverted, %d chain repeaters removed" \
    [expr {[llength [dict get $sinks 0]] + [llength [dict get $sinks 1]]}] \
    [llength [dict get $sinks 1]] [llength $old_repeaters]]

# Clustering
# Recursive bisection across the longer side of the group's box. The cut is
# put at a multiple of the fanout, so that all clusters but one are full.
proc clusters {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
    set cut [expr {$fanout * ($groups / 2)}]
    return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
        [clusters [lrange $sorted $cut end] $fanout]]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Levels
# Each cluster gets a buffer at the centre of its loads, and these buffers
# are the loads of the level above. The legalizer moves them into rows.
proc build_tree {pins prefix fanout} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set loads [lmap iterm $pins {concat [pin_location $iterm] [list $iterm]}]
    set level 0
    set count 0
    while {1} {
        set groups [clusters $loads $fanout]
        set master [tree_master $level]
        set next_loads {}
        set index 0
        foreach group $groups {
            set buffer [odb::dbInst_create $block $master "${prefix}_tree_${level}_$index"]
            set net [odb::dbNet_create $block "${prefix}_${level}_$index"]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach load $group {
                lassign $load load_x load_y iterm
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
            set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next_loads [list $x $y [$buffer findITerm A]]
            incr index
            incr count
        }
        puts [format "Scan enable: %s level %d, %d buffers of %s" $prefix $level [llength $groups] [$master getName]]
        set loads $next_loads
        incr level
        if {[llength $loads] == 1} {
            break
        }
    }
    puts "Scan enable: $prefix has $count buffers in $level levels"
    return [lindex $loads 0]
}

# Trees
# Pins that the chain fed inverted get a tree of their own behind an
# inverter beside its root. The inverter joins the other pins as a load of
# the main tree, so that the port drives the root buffer alone and gets no
# port buffer in front of the kept tree. The root buffer takes the port.
set direct [dict get $sinks 0]
if {[llength [dict get $sinks 1]]} {
    lassign [build_tree [dict get $sinks 1] scan_enable_inverted $fanout] x y input
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] scan_enable_inverter]
    set net [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm Y] connect $net
    $input connect $net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend direct [$inverter findITerm A]
}
set root [build_tree $direct scan_enable $fanout]
[lindex $root 2] connect $port_net

# Keep the tree as built
# Timing and design repair otherwise take the buffers away for area and
# chain the nets again (14 levels deep in a trial), since no path is timed
# through the enable.
set tree_cells [get_cells -quiet {scan_enable_tree_* scan_enable_inverter}]
set_dont_touch $tree_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree_cells -filter "direction == output"]]
set_dont_touch [get_nets scan_en]
