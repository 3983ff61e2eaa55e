# Antenna diodes at the SRAM pins, ahead of global routing

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master name net x y} {
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    return $diode
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Diodes
# The SRAM's LEF gives no antenna values, so the router cannot see a long
# wire into one of its gates, nor a gate fed from one of its outputs. Every
# driven signal input gets a diode beside its pin, and every gate that an
# SRAM output drives gets one beside it. Inputs held by tie cells get none:
# the resizer then buffers the tie nets for the extra pins (1,680 buffers
# in a trial), and their wires stay short.
set count 0
set inputs 0
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }

        # Pins face the channel: below the macro for R0, above it for MX.
        # The diode is put at the macro's edge and legalized into the first
        # row past the halo.
        if {[$iterm isInputSignal]} {
            if {[tied $net]} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$inst getOrient] eq "MX"} {
                set y [$box yMax]
            } else {
                set y [expr {[$box yMin] - [$diode_master getHeight]}]
            }
            add_diode $block $diode_master macro_antenna_[incr count] $net $x $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] isBlock]} {
                    continue
                }
                set location [[$load getInst] getLocation]
                add_diode $block $diode_master macro_antenna_[incr count] $net {*}$location
                incr gates
            }
        }
    }
}
puts "Macro antennas: $inputs diodes at SRAM inputs, $gates at gates driven by SRAM outputs"

global_connect
detailed_placement
