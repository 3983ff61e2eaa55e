# Checks of the hand-off views, read back as the integrator reads them
# Every finding is printed as a line that starts with FAIL.

set views $::env(HANDOFF_DIR)
set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc finish {} {
    puts "$::failures failures"
    exit [expr {$::failures > 0}]
}

# Netlist
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set netlist $::env(NETLIST_FILE)
read_verilog $netlist
link_design cac
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set diodes [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]
puts "cac.v: [dict size $ports] ports, [llength [get_cells *]] cells, $diodes antenna diodes"

# Mode constraints
# check_setup may show only what a mode means to leave open: the reset ports,
# which carry a bound of their own in place of an input delay, the clock pins
# of the speed grade's spare flip-flops, which are tied low until a metal fix
# wires one in, and in func the register write bits that no register reads and
# the scan inputs of the chains' first registers.
if {[info exists ::env(SDC_FILE)]} {
    set mode [regsub {^cac_(.*)\.sdc$} [file tail $::env(SDC_FILE)] {\1}]
    set intended {
        "input ports missing set_input_delay" {^rst_(pix|reg)_n$}
        "unclocked register/latch pins" {^spare_\d+_flop_\d+/CLK$}
    }
    if {$mode eq "func"} {
        lappend intended "unconstrained endpoints" {^reg_wdata\[(2[1-35-9]|3[01])\]$|/SCD$}
    }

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
    finish
}

# Netlist and parasitics
# Both must hold the same instances. A cell of the parasitics that the
# netlist lacks shows as a warning of read_spef, a cell of the netlist that
# the parasitics lack as a driver whose loads are annotated in part. A driver
# without parasitics is right only where its net has no load, as the SRAMs'
# unused read data bits.
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : $views}]
foreach corner $::env(CORNERS) {
    set spef cac_$corner.spef
    tee -quiet -variable spef_log [list read_spef -name $corner $spef_dir/$spef]
    set warnings [lsearch -all -inline -regexp [split $spef_log \n] {(?i)warning|error}]
    foreach line [lrange $warnings 0 9] {
        fail "$spef: [regsub {^.*?\] } $line {}]"
    }
    if {[llength $warnings] > 10} {
        fail "$spef: [expr {[llength $warnings] - 10}] more warnings"
    }

    tee -quiet -variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
    set kind ""
    set counts {}
    set listed {}
    set dangling 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
            dict set listed $kind 0
        } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
            dict incr listed $kind
            set pin [get_pins -quiet $name]
            set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
            set loads 0
            if {$net ne ""} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$kind eq "unannotated" && $net ne "" && $loads == 0} {
                incr dangling
            } else {
                fail "$spef: $kind driver $name"
                incr unannotated
            }
        } elseif {[regexp {^  (\S+)$} $line -> name] && $kind eq "partially unannotated"} {
            fail "$spef: $name has no parasitics"
        } elseif {[string trim $line] ne ""} {
            fail "$spef: unparsed line of the annotation report: $line"
        }
    }
    foreach kind {unannotated "partially unannotated"} {
        if {![dict exists $counts $kind]} {
            fail "$spef: no count of $kind drivers"
        } elseif {[dict get $counts $kind] != [dict get $listed $kind]} {
            fail "$spef: [dict get $counts $kind] $kind drivers, [dict get $listed $kind] listed"
        }
    }
    puts "$spef: [llength $warnings] warnings, $unannotated drivers without their parasitics,\
        $dangling drivers without a load and without parasitics"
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
            if {"TopMetal2" in $layers} {
                fail "cac.lef: $name is on TopMetal2"
            }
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

# Obstructions
# Metal1 to Metal5 are closed over the block but for a band of 2 um along the
# edge, TopMetal1 carries only the grid's pins and TopMetal2 belongs to the chip.
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $obstructed $layer]} {
        dict set obstructed $layer 0.0
    }
    dict set obstructed $layer [expr {[dict get $obstructed $layer] + double([$box getDX]) * [$box getDY] / $micron / $micron}]
}
puts "cac.lef: obstructions on [dict keys $obstructed]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $obstructed $layer]} {
        fail "cac.lef: no obstruction on $layer"
    } elseif {[dict get $obstructed $layer] < 0.99 * $width * $height} {
        fail [format "cac.lef: the obstructions on %s cover %.1f%% of the block" $layer \
            [expr {100.0 * [dict get $obstructed $layer] / ($width * $height)}]]
    }
}
foreach layer [dict keys $obstructed] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fail "cac.lef: obstruction on $layer"
    }
}

# Timing views
# Both modes at every corner. The shift views must time the chains at the
# ports: setup and hold at each scan input, clock to output at each scan
# output.
foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
        set library [expr {$mode eq "func" ? "cac_$corner" : "cac_${mode}_$corner"}]
        if {![file exists $views/$library.lib]} {
            fail "$library.lib is missing"
            continue
        }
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
        foreach role {setup hold {Reg Clk to Q}} {
            dict set roles $role {}
        }
        foreach arcs [$cell timing_arc_sets] {
            set role [$arcs role]
            if {[$arcs to] ne "NULL"} {
                dict set roles $role [[$arcs to] name] 1
            }
        }
        foreach role {setup hold {Reg Clk to Q}} {
            if {[dict size [dict get $roles $role]] == 0} {
                fail "$library.lib: no $role arc"
            }
        }
        if {$mode eq "shift"} {
            for {set chain 0} {$chain < 8} {incr chain} {
                foreach role {setup hold} {
                    if {![dict exists $roles $role "scan_in\[$chain\]"]} {
                        fail "$library.lib: no $role arc at scan_in\[$chain\]"
                    }
                }
                if {![dict exists $roles {Reg Clk to Q} "scan_out\[$chain\]"]} {
                    fail "$library.lib: no clock to output arc at scan_out\[$chain\]"
                }
            }
        }
        puts [format "%s.lib: %d of %d ports, setup at %d pins, hold at %d, clock to output at %d" \
            $library [expr {[dict size $ports] - $missing}] [dict size $ports] \
            [dict size [dict get $roles setup]] [dict size [dict get $roles hold]] \
            [dict size [dict get $roles {Reg Clk to Q}]]]
    }
}

finish
