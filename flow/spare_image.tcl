# Picture of a layout from its DEF with the SRAMs and the spare cells alone
# Without the GUI, cells cannot be highlighted, so the other standard cells
# are taken out of the design as read, and no wire is drawn.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr count
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
if {$count == 0} {
    error "Spare picture: no spare cells in $::env(DEF_FILE)"
}

save_image -width 1200 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE_FILE)
puts "Spare picture: $count spare cells in $::env(IMAGE_FILE)"
