# Clock branch of the SRAMs, apart from the register tree

set ::sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::sram_clock_pin A_CLK

proc sram_clock_iterms {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend iterms [$inst findITerm $::sram_clock_pin]
        }
    }
    return $iterms
}

# Before the tree
# The port that fed each pin is kept, so that the branch hangs on the same
# clock.
proc detach_sram_clocks {} {
    set ::sram_clock_ports {}
    foreach iterm [sram_clock_iterms] {
        set net [$iterm getNet]
        set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $bterms] != 1} {
            error "SRAM clock: [[$iterm getInst] getName] is not clocked straight from a port"
        }
        lappend ::sram_clock_ports [[lindex $bterms 0] getName]
        $iterm disconnect
    }
    puts "SRAM clock: [llength $::sram_clock_ports] clock pins taken off the tree"
}

# Clustering
# Recursive bisection across the longer side of a group's box.
proc sram_clock_clusters {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sram_clock_clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [sram_clock_clusters [lrange $sorted $half end] $fanout]]
}

# After the tree
# The SRAM read and the hold at the SRAM inputs both rest on the SRAMs being
# clocked about 1 ns ahead of their capture registers, so the SRAMs get a
# branch of their own from the port instead of whatever the tree builder
# chooses. The pins are paired by bisection and each level gets a buffer at
# the centre of its loads: a leaf between the two SRAMs that face each other
# across a channel, one buffer for each column and a root in the middle of
# the bank. That is three levels, against eight or more and a clock gate in
# front of the capture registers. The root and column buffers drive loads
# 350 to 430 um away, hence the large buffers: one size smaller took 0.17 ns
# off the lead. The branch is kept from every repair.
proc attach_sram_clocks {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set iterms [sram_clock_iterms]
    set ports [lsort -unique $::sram_clock_ports]
    if {[llength $ports] != 1} {
        error "SRAM clock: pins came from ports '$ports', one expected"
    }
    set port_net [[$block findBTerm [lindex $ports 0]] getNet]

    set loads {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    set masters [list [$db findMaster sg13g2_buf_8] [$db findMaster sg13g2_buf_16]]
    set level 0
    set buffers {}
    while {[llength $loads] > 1} {
        set master [lindex $masters [expr {min($level, 1)}]]
        set next_loads {}
        set index 0
        foreach group [sram_clock_clusters $loads 2] {
            set name sram_clock_${level}_$index
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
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
            lappend buffers $buffer
            incr index
        }
        set loads $next_loads
        incr level
    }
    [lindex $loads 0 2] connect $port_net
    puts "SRAM clock: [llength $iterms] pins on a branch of [llength $buffers] buffers in $level levels"

    set cells [get_cells [lmap buffer $buffers {$buffer getName}]]
    set_dont_touch $cells
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
}

# Skew to the capture registers
# The capture registers of an SRAM are those that its read data feed,
# through repair buffers if there are any. Arrivals and slews are the late
# ones, which the slow corner gives, and the SRAM's lead is the capture
# registers' arrival less its own.
proc report_sram_clock {title} {
    set leads {}
    set slews {}
    set lines {}
    foreach iterm [sram_clock_iterms] {
        set inst [$iterm getInst]
        set captures {}
        set drivers [$inst getITerms]
        while {[llength $drivers]} {
            set driver [lindex $drivers 0]
            set drivers [lrange $drivers 1 end]
            if {![$driver isOutputSignal] || [set net [$driver getNet]] eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D"} {
                    lappend captures $load_inst
                } elseif {[regexp {^sg13g2_buf_} [[$load_inst getMaster] getName]]} {
                    lappend drivers [$load_inst findITerm X]
                }
            }
        }
        set sram_pin [get_pins [$inst getName]/$::sram_clock_pin]
        set sram_arrival [get_property $sram_pin arrival_max_rise]
        lappend slews [get_property $sram_pin slew_max_rise]
        set arrivals [lmap register $captures {
            get_property [get_pins [$register getName]/CLK] arrival_max_rise
        }]
        if {[llength $arrivals] == 0} {
            error "SRAM clock: [$inst getName] feeds no capture register"
        }
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        lappend leads [expr {$first - $sram_arrival}] [expr {$last - $sram_arrival}]
        lappend lines [format "SRAM clock:   %-60s %5.3f  %3d registers %5.3f to %5.3f" \
            [$inst getName] $sram_arrival [llength $arrivals] $first $last]
    }
    puts "SRAM clock: $title, late arrivals at the slow corner (ns)"
    puts [join $lines \n]
    puts [format "SRAM clock: $title, SRAM lead over its capture registers %.3f to %.3f ns, slew at the SRAMs %.3f ns at most" \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::max {*}$slews]]
}
