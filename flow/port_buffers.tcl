# Buffers at the ports that scan stitching left bare

source [file join [file dirname [info script]] buffer_loads.tcl]

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc place_near_port {inst bterm core} {
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Ports
# Stitching ties scan_in and scan_out straight to the chains' flops, but
# every switching port needs a buffer between it and the logic. A port
# whose net reaches anything but one buffer gets one beside its pin. Clock
# ports are left to the tree, and unused inputs keep no load.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set added {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] == 0 || ([llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]])} {
            continue
        }
        set buffer [buffer_loads $buffer_master "port_buffer_[llength $added]" "port_buffer_net_[llength $added]" \
            $net $loads]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        if {$driver ne "" && [llength $loads] == 0 && [is_repeater [$driver getInst]]} {
            continue
        }
        set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[llength $added]"]
        set outer [odb::dbNet_create $block "port_buffer_net_[llength $added]"]
        $bterm disconnect
        $bterm connect $outer
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outer
    } else {
        continue
    }
    place_near_port $buffer $bterm $core
    lappend added $buffer
    puts "Port buffers: $name"
}
puts "Port buffers: [llength $added] added"

# Repair takes out buffers that no timed path needs, so these are kept.
foreach buffer $added {
    set_dont_touch [get_cells [$buffer getName]]
}
