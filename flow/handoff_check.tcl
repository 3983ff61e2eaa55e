# Checks of the hand-off views, read back as the integrator reads them
# Every finding is printed as a line that starts with FAIL.

set views $::env(HANDOFF_DIR)
set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Netlist
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $views/cac.v
link_design cac
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "cac.v: [dict size $ports] ports"

# Mode constraints
# check_setup may show only what a mode means to leave open: the reset ports,
# which carry a bound of their own in place of an input delay, and in func the
# register write bits that no register reads and the scan inputs of the
# chains' first registers.
if {[info exists ::env(SDC_FILE)]} {
    set mode [regsub {^cac_(.*)\.sdc$} [file tail $::env(SDC_FILE)] {\1}]
    set intended {
        "input ports missing set_input_delay" {^rst_(pix|reg)_n$}
    }
    if {$mode eq "func"} {
        lappend intended "unconstrained endpoints" {^reg_wdata\[(2[1-35-9]|3[01])\]$|/SCD$}
    }

    # The parasitics name the 1,057 antenna diodes, which the netlist leaves
    # out like every other cell without function. Their pins add 1 fF each.
    suppress_message STA 1648
    suppress_message STA 1650
    read_spef $views/cac_slow_1p08V_125C.spef
    read_sdc $::env(SDC_FILE)
    with_output_to_variable report {check_setup -verbose}
    puts $report
    set kind ""
    foreach line [split $report \n] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> kind]} {
            if {![dict exists $intended $kind]} {
                fail "$mode: $kind"
            }
        } elseif {[regexp {^\s+(\S+)} $line -> name] && [dict exists $intended $kind]
                  && ![regexp [dict get $intended $kind] $name]} {
            fail "$mode: $kind: $name"
        }
    }
    foreach clock {clk_pix clk_reg} {
        if {[llength [get_clocks -quiet $clock]] != 1} {
            fail "$mode: no clock $clock"
        } elseif {![get_property [get_clocks $clock] is_propagated]} {
            fail "$mode: $clock is not propagated"
        }
    }
    report_worst_slack -max
    report_worst_slack -min
    puts "$failures failures"
    exit $failures
}

# Abstract
read_lef $views/cac.lef
set db [ord::get_db]
set micron [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster cac]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
puts [format "cac.lef: %.2f x %.2f um" $width $height]

set def [open $::env(DEF_FILE)]
while {[gets $def line] >= 0 && ![regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {}
close $def
set die_width [expr {($x1 - $x0) / double($micron)}]
set die_height [expr {($y1 - $y0) / double($micron)}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "cac.lef is %.2f x %.2f um, the layout %.2f x %.2f um" $width $height $die_width $die_height]
}

set signal_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    set layers [dict keys $layers]
    switch [$mterm getSigType] {
        POWER - GROUND {
            puts "cac.lef: $name ([$mterm getSigType]) on $layers"
            if {$layers ne "TopMetal1"} {
                fail "cac.lef: $name is on $layers"
            }
        }
        default {
            lappend signal_pins $name
        }
    }
}
puts "cac.lef: [llength $signal_pins] signal pins"
foreach name [dict keys $ports] {
    if {$name ni $signal_pins} {
        fail "cac.lef: no pin $name"
    }
}
foreach name $signal_pins {
    if {![dict exists $ports $name]} {
        fail "cac.lef: pin $name is no port of cac.v"
    }
}
foreach name {VDD VSS} {
    if {[$master findMTerm $name] eq "NULL"} {
        fail "cac.lef: no pin $name"
    }
}

# Timing views
foreach corner $::env(CORNERS) {
    set library cac_$corner
    read_liberty $views/$library.lib
    set cell [get_lib_cells -quiet $library/cac]
    if {$cell eq ""} {
        fail "$library.lib: no cell cac"
        continue
    }
    set missing 0
    dict for {name direction} $ports {
        set pin [get_lib_pins -quiet $library/cac/$name]
        if {$pin eq ""} {
            fail "$library.lib: no pin $name"
            incr missing
        } elseif {[get_property $pin direction] ne $direction} {
            fail "$library.lib: $name is [get_property $pin direction], in cac.v $direction"
        }
    }
    foreach name {clk_pix clk_reg} {
        if {![get_property [get_lib_pins $library/cac/$name] is_clock]} {
            fail "$library.lib: $name is no clock"
        }
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        set role [$arcs role]
        if {[$arcs to] ne "NULL"} {
            dict set roles $role [[$arcs to] name] 1
        }
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            fail "$library.lib: no $role arc"
            dict set roles $role {}
        }
    }
    puts [format "%s.lib: %d of %d ports, setup at %d pins, hold at %d, clock to output at %d" \
        $library [expr {[dict size $ports] - $missing}] [dict size $ports] \
        [dict size [dict get $roles setup]] [dict size [dict get $roles hold]] \
        [dict size [dict get $roles {Reg Clk to Q}]]]
}

puts "$failures failures"
exit $failures
