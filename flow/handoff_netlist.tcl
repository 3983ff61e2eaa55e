# Netlist of the final layout with every cell that has a signal pin

read_db $::env(ODB_FILE)

# Cells without signal pins
# The antenna diodes stay in, because the parasitics name their pins and the
# layout holds them. Only fill cells, which have supply pins alone, are left
# out, as their masters would be by any other netlist writer.
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set physical {}
set left_out 0
dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical $name
        incr left_out $count
    }
}
set physical [lsort $physical]

write_verilog -remove_cells $physical $::env(VERILOG_FILE)

set diodes [expr {[dict exists $counts sg13g2_antennanp] ? [dict get $counts sg13g2_antennanp] : 0}]
puts [format "%s: %d cells, %d of them antenna diodes; %d cells left out (%s)" \
    [file tail $::env(VERILOG_FILE)] [expr {[llength [$block getInsts]] - $left_out}] $diodes \
    $left_out [join $physical {, }]]
