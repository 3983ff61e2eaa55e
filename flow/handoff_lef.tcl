# Abstract of the final layout for the chip

read_db $::env(ODB_FILE)

# Obstructions
# Inside a band of 2 um along the edge the abstract keeps the layout's own
# shapes, so that the chip can reach the pins, and it closes each layer in
# use beyond that. The block carries its own fill on Metal1 to Metal5, so no
# chip wire may pass over it on those layers.
set edge_band 2.0
set full_lef $::env(LEF_FILE).full
write_abstract_lef -edge_detail $edge_band $full_lef

# Metal fill must keep out of that band, where the chip could otherwise route
# into fill shapes that the abstract does not show.
set block [ord::get_db_block]
set die [$block getDieArea]
set band [expr {round($edge_band * [$block getDbUnitsPerMicron])}]
set fill_in_band 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$rect xMin] < [$die xMin] + $band || [$rect yMin] < [$die yMin] + $band
        || [$rect xMax] > [$die xMax] - $band || [$rect yMax] > [$die yMax] - $band} {
        incr fill_in_band
    }
}
if {$fill_in_band > 0} {
    file delete $full_lef
    error "$fill_in_band fill shapes lie within $edge_band um of the die's edge"
}
puts "[file tail $::env(LEF_FILE)]: [llength [$block getFills]] fill shapes, none within $edge_band um of the edge"

# TopMetal1
# The writer also closes TopMetal1 over the whole core, which would hide the
# grid's straps from the chip's TopMetal2 vias. Only the VDD and VSS pins stay
# on TopMetal1, and nothing may be drawn on TopMetal2.
set input [open $full_lef]
set output [open $::env(LEF_FILE) w]
set obstruction 0
set skip 0
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^  OBS\M} $line]} {
        set obstruction 1
    } elseif {[regexp {^  END\M} $line]} {
        set obstruction 0
        set skip 0
    }
    if {$obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set skip [expr {$layer in {TopMetal1 TopMetal2}}]
        incr dropped $skip
    }
    if {!$skip} {
        puts $output $line
    }
}
close $input
close $output
file delete $full_lef
puts "[file tail $::env(LEF_FILE)]: $dropped obstruction layers on TopMetal1 or TopMetal2 left out"
