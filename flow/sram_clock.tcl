# Clock branch of the SRAMs, apart from the register tree

set ::sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::sram_clock_pin A_CLK
set ::sram_lead_corner slow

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

# Read timing of the SRAMs
# The A_CLK to A_DOUT delay tables of the SRAM's slow Liberty, by edge, each
# as its slew index (ns), load index (pF) and values row by row. The arc sits
# on the A_DOUT bus, so every bit has the same table.
proc sram_read_tables {} {
    if {[info exists ::sram_read_tables]} {
        return $::sram_read_tables
    }
    set library [lsearch -inline -glob $::env(SLOW_LIB_FILES) *${::sram_master}_*]
    if {$library eq ""} {
        error "SRAM lead: SLOW_LIB_FILES has no Liberty of $::sram_master"
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ns"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
        error "SRAM lead: $library is not in ns and pF"
    }
    if {![regexp -indices {bus\s*\(\s*A_DOUT\s*\)} $text bus]
        || ![regexp -indices -start [lindex $bus 1] {related_pin\s*:\s*"A_CLK"} $text arc]} {
        error "SRAM lead: $library has no arc from A_CLK to A_DOUT"
    }
    set tables {}
    foreach edge {rise fall} {
        set pattern [format {cell_%s\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^)]*)\)} $edge]
        if {![regexp -start [lindex $arc 1] $pattern $text -> slews loads values]} {
            error "SRAM lead: no cell_$edge table of A_DOUT in $library"
        }
        set slews [split $slews ,]
        set loads [split $loads ,]
        set values [split [regsub -all {[\s"\\]} $values ""] ,]
        if {[llength $values] != [llength $slews] * [llength $loads]} {
            error "SRAM lead: cell_$edge of A_DOUT in $library is not [llength $slews] by [llength $loads]"
        }
        dict set tables $edge [list $slews $loads $values]
    }
    set ::sram_read_tables $tables
    return $tables
}

# Bilinear lookup; outside the table the end segments are carried on, as the
# timer does.
proc table_lookup {table slew load} {
    lassign $table slews loads values
    set point {}
    foreach index [list $slews $loads] value [list $slew $load] {
        set low 0
        while {$low < [llength $index] - 2 && $value > [lindex $index $low+1]} {
            incr low
        }
        set x0 [lindex $index $low]
        set x1 [lindex $index $low+1]
        lappend point $low [expr {($value - $x0) / ($x1 - $x0)}]
    }
    lassign $point row u column v
    set width [llength $loads]
    set first [expr {$row * $width + $column}]
    set second [expr {$first + $width}]
    lassign [lrange $values $first $first+1] a b
    lassign [lrange $values $second $second+1] c d
    return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

# Setup uncertainty and late derate of a clock
# The timer answers no query for either, so its constraints are written to a
# temporary file and read back. A derate on objects, or one kept apart for
# clock paths or checks, is not read here and stops the check instead.
proc sram_clock_constraints {clock} {
    close [file tempfile sdc sram_lead.sdc]
    write_sdc $sdc
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    file delete $sdc

    set uncertainty 0.0
    set derates {}
    foreach line $lines {
        if {[regexp {^set_clock_uncertainty\s+-setup\s+(\S+)\s+(.*)$} $line -> value target]} {
            set names [regsub -all {get_clocks|[][{}]} $target " "]
            if {[llength $names] == 1 && [lindex $names 0] eq $clock} {
                set uncertainty $value
            } elseif {$clock in $names} {
                error "SRAM lead: setup uncertainty of $clock not read: $line"
            }
        } elseif {[regexp {^set_timing_derate\s} $line]} {
            if {![regexp {^set_timing_derate((?:\s+-\w+)+)\s+([0-9.]+)$} $line -> options value]} {
                error "SRAM lead: derate not read: $line"
            }
            if {"-late" in $options && [llength [lsearch -all -inline -regexp $options {^-(net_delay|cell_check|clock)$}]] == 0} {
                lappend derates $value
            }
        }
    }
    set derate [expr {[llength $derates] ? [tcl::mathfunc::max {*}$derates] : 1.0}]
    return [list $uncertainty $derate]
}

# Skew to the capture registers
# The capture registers of an SRAM are those that its read data feed,
# through repair buffers if there are any. Arrivals and slews are the late
# ones, which the slow corner gives, and the SRAM's lead is the capture
# registers' arrival less its own.
#
# Minimum lead
# A read launched by the SRAM's clock edge meets setup at the capture
# register one period T later when
#   S + l D(s, C) + P + t + U <= T + K_early + R
# with S the late clock arrival at A_CLK, D the Liberty's A_CLK to A_DOUT
# delay at the late slew s at A_CLK and the load C on A_DOUT (pins and wires
# of the net), l the late derate, P the wire and buffer delay from A_DOUT to
# D (derated late by the timer), t the register's setup at its slews, U the
# setup uncertainty, K_early the register's early clock arrival and R the
# pessimism that the timer gives back on the part of the two clock paths
# that they share. With K_late the late arrival and the lead L = K_late - S:
#   L_min = l D(s, C) + P + t + U + (K_late - K_early) - R - T
# S carries the late derate on the SRAM's branch, and K_late - K_early is
# the early derate on the capture register's branch, about a tenth of its
# arrival (0.15 ns at 1.6 ns). The two branches part at the clock port,
# whose driving cell gives 6 ps between late and early arrival; the timer
# gives none of it back, and R is taken from the timer so that the check
# stays with it. Each bit is held to its own L_min, since C, P, t and K
# differ by bit, so a macro's margin, its least L - L_min, can exceed its
# earliest lead less its greatest minimum. The margin then equals the
# timer's slack of the read but for D: the timer looks the table up at the
# load that the driver sees through the wire's resistance, which is less
# than C on a long net. Before repair that makes the margin up to 12 ps
# smaller than the slack; on the repaired and routed nets, under 1 ps.
proc report_sram_clock {title {report ""}} {
    set leads {}
    set slews {}
    set lines {}
    set macros {}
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
        set slew [get_property $sram_pin slew_max_rise]
        lappend slews $slew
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
        lappend macros [list $inst $sram_pin $sram_arrival $slew \
            [get_pins [lmap register $captures {string cat [$register getName] /D}]]]
    }
    puts "SRAM clock: $title, late arrivals at the slow corner (ns)"
    puts [join $lines \n]
    puts [format "SRAM clock: $title, SRAM lead over its capture registers %.3f to %.3f ns, slew at the SRAMs %.3f ns at most" \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::max {*}$slews]]

    # Constraints of the SRAMs' clock
    set scene [sta::find_scene $::sram_lead_corner]
    if {$scene eq "NULL"} {
        error "SRAM lead: no corner $::sram_lead_corner"
    }
    set clocks [lsort -unique [lmap macro $macros {get_property [get_property [lindex $macro 1] clocks] name}]]
    if {[llength $clocks] != 1} {
        error "SRAM lead: the SRAMs are clocked by '$clocks', one clock expected"
    }
    set clock [lindex $clocks 0]
    set period [get_property [get_clocks $clock] period]
    lassign [sram_clock_constraints $clock] uncertainty derate
    set tables [sram_read_tables]

    # Each read against its minimum lead
    # The timer's methods give seconds and farads.
    set lines [list [format "SRAM lead: %s, %s at %.3f ns, setup uncertainty %.3f ns, late derate %.3f, %s corner" \
        $title $clock $period $uncertainty $derate $::sram_lead_corner]]
    lappend lines [format "SRAM lead:   %-56s %6s %6s %6s %7s %6s %7s %7s %6s" \
        SRAM slew load delay minimum lead margin slack "ps"]
    set short {}
    set margins {}
    set differences {}
    foreach macro $macros {
        lassign $macro inst sram_pin sram_arrival slew capture_pins
        set name [string map {\\ ""} [$inst getName]]
        set bits {}
        foreach edge {rise fall} {
            set ends [find_timing_paths -from $sram_pin -${edge}_to $capture_pins -path_delay max \
                -corner $::sram_lead_corner -group_path_count [llength $capture_pins] -endpoint_path_count 1]
            if {[llength $ends] != [llength $capture_pins]} {
                error "SRAM lead: $name, [llength $ends] of [llength $capture_pins] reads timed ($edge)"
            }
            foreach end $ends {
                set points [get_property $end points]
                set output [get_property [lindex $points 0] pin]
                if {[string first $name/A_DOUT [string map {\\ ""} [get_full_name $output]]] != 0} {
                    error "SRAM lead: $name, a read path starts at [get_full_name $output]"
                }
                set load [expr {[[get_nets -of_objects $output] capacitance $scene max] * 1e12}]
                set delay [table_lookup [dict get $tables $edge] $slew $load]
                set path_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set setup [expr {[$end margin] * 1e9}]
                set capture_late [get_property [get_property $end endpoint_clock_pin] arrival_max_rise]
                set capture_early [expr {[$end target_clk_delay] * 1e9}]
                set crpr [expr {[$end check_crpr] * 1e9}]
                set lead [expr {$capture_late - $sram_arrival}]
                set minimum [expr {$derate * $delay + $path_delay + $setup + $uncertainty \
                    + $capture_late - $capture_early - $crpr - $period}]
                lappend bits [list $load $delay $minimum $lead [expr {$lead - $minimum}] [get_property $end slack] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
        set worst {}
        foreach column {0 1 2} {
            lappend worst [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit $column}]]
        }
        foreach column {3 4 5} {
            lappend worst [tcl::mathfunc::min {*}[lmap bit $bits {lindex $bit $column}]]
        }
        lassign $worst load delay minimum lead margin slack
        set difference [expr {round(1e4 * ($margin - $slack)) / 10.0}]
        lappend margins $margin
        lappend differences [expr {abs($difference)}]
        lappend lines [format "SRAM lead:   %-56s %6.3f %6.2f %6.3f %7.3f %6.3f %7.3f %7.3f %6.1f" \
            $name $slew [expr {$load * 1e3}] $delay $minimum $lead $margin $slack $difference]
        if {$margin < 0} {
            set bit [lindex [lsort -real -index 4 $bits] 0]
            lappend short [format "SRAM lead: FAIL %s: %s leads it by %.3f ns, under its minimum of %.3f ns" \
                $name [regsub {/D$} [string map {\\ ""} [lindex $bit 6]] ""] [lindex $bit 3] [lindex $bit 2]]
        }
    }
    lappend lines [format "SRAM lead: %s, margin %.3f to %.3f ns, within %.1f ps of the timer's read slack" \
        $title [tcl::mathfunc::min {*}$margins] [tcl::mathfunc::max {*}$margins] [tcl::mathfunc::max {*}$differences]]
    lappend lines {*}$short
    puts [join $lines \n]
    if {$report ne ""} {
        set channel [open $report w]
        puts $channel "Columns: late slew at A_CLK (ns), greatest load on A_DOUT (fF), greatest Liberty delay (ns),"
        puts $channel "greatest minimum lead (ns), earliest capture register's lead (ns), least margin (ns),"
        puts $channel "the timer's worst read slack (ns) and the margin less that slack (ps)."
        puts $channel [join $lines \n]
        close $channel
    }
    if {[llength $short]} {
        error "SRAM lead: FAIL, $title, [llength $short] of [llength $macros] SRAMs under their minimum lead"
    }
}
