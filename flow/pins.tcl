# Pin regions of cac, taken from where the SRAM bank stands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Frozen pins
# From RTL freeze on, every signal pin stands exactly where the signed-off base
# had it, in both revisions, because the placer would otherwise move pins
# inside their regions with every new netlist. The regions below are then
# not used.
if {[info exists ::env(FROZEN_PINS)]} {
    source $::env(FROZEN_PINS)
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "Pin placement: port [$bterm getName] has no frozen position"
        }
    }
    return
}

# Bank outline
# The pixel band lies between the second and third SRAM rows from the
# south, and the column gap between the west and east columns.
set row_bottoms {}
set row_tops {}
set column_lefts {}
set column_rights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    lappend row_bottoms [$box yMin]
    lappend row_tops [$box yMax]
    lappend column_lefts [$box xMin]
    lappend column_rights [$box xMax]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set row_tops [lsort -integer -unique $row_tops]
set column_lefts [lsort -integer -unique $column_lefts]
set column_rights [lsort -integer -unique $column_rights]
if {[llength $row_bottoms] != 4 || [llength $column_lefts] != 2} {
    error "Pin placement: SRAMs stand in [llength $row_bottoms] rows and [llength $column_lefts] columns, 4 and 2 expected"
}
set band_low [expr {double([lindex $row_tops 1]) / $dbu}]
set band_high [expr {double([lindex $row_bottoms 2]) / $dbu}]
set gap_low [expr {double([lindex $column_rights 0]) / $dbu}]
set gap_high [expr {double([lindex $column_lefts 1]) / $dbu}]
set bank_east [expr {double([lindex $column_rights 1]) / $dbu}]
set core_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_property $port name]
    }
    return $names
}

# Pixel ports
# Inputs enter the band at the west edge and outputs leave it at the east.
set pixel_margin 20.0
set band_region [format "%.2f-%.2f" [expr {$band_low + $pixel_margin}] [expr {$band_high - $pixel_margin}]]
set_io_pin_constraint -pin_names [port_names pix_in_*] -region left:$band_region
set_io_pin_constraint -pin_names [port_names pix_out_*] -region right:$band_region

# Register port
# Its pins stand over the register file in the north-east corner.
set register_region [format "%.2f-%.2f" [expr {$bank_east + $pixel_margin}] [expr {$core_east - $pixel_margin}]]
set_io_pin_constraint -pin_names [port_names reg_*] -region top:$register_region

# Clocks, resets and test
# clk_pix enters at the foot of the column gap, straight below the middle of
# its sinks; the other south pins share the gap's foot beside it.
set gap_middle [expr {($gap_low + $gap_high) / 2}]
place_pin -pin_name clk_pix -layer $::env(IO_PLACER_V) -location [list $gap_middle 0] -force_to_die_boundary

set south_margin 5.0
set south_region [format "%.2f-%.2f" [expr {$gap_low + $south_margin}] [expr {$gap_high - $south_margin}]]
set south_ports [port_names {clk_reg rst_pix_n rst_reg_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_region

# Every port has a side
set placed [concat [port_names pix_in_*] [port_names pix_out_*] [port_names reg_*] clk_pix $south_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "Pin placement: port [$bterm getName] has no region"
    }
}
