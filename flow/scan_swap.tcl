# Scan flops for every flop of the netlist
# This runs right after the floorplan, ahead of the power grid, since scan
# replacement on this kit fails once the grid exists.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Flops and their scan twins
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regsub {^sg13g2_df} $master_name sg13g2_sdf twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "Scan swap: $master_name of [$inst getName] has no scan twin $twin_name"
        }
        lappend flops $inst $twin
    }
}

# Swap
# The scan twin has the flop's pins plus SCD and SCE, so the flop is rebuilt
# under its own name with the same nets. SCD stays open until stitching.
set count 0
foreach {inst twin} $flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr count
}

puts "Scan swap: $count flops replaced by scan flops"
