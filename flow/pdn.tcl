# Power grid of cac: Metal1 rails, TopMetal1 straps and Metal5 straps over the SRAMs
# TopMetal2 is left to the chip, which feeds our TopMetal1 straps where its
# own straps cross them.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails reach TopMetal1 only where a strap crosses them, so the straps
# stand every eight rows: at 75.6 um the rails alone dropped 10% at the slow
# corner in a trial, at 30.24 um under 3%.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 1.64 -pitch 30.24 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# VDD! reaches Metal4 only in stubs along the pin edge (38.8 um deep) and in
# four full-height stripes, so each SRAM gets a VDD strap across the stubs
# and four VDD/VSS pairs over the array, where VDDARRAY! and VSS! run. The
# offsets are strap centres from the macro's lower edge; the MX grid mirrors
# the R0 one.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_height 191.34
set band_centre 19.4
set band_width 16.0
set array_first 52.0
set array_width 6.0
set array_pitch 36.0
set array_pairs 4

define_pdn_grid -name sram_r0 -macro -cells $sram_master -orient R0 -voltage_domains CORE
add_pdn_stripe -grid sram_r0 -layer Metal5 -nets VDD -width $band_width \
    -offset $band_centre -pitch $sram_height -number_of_straps 1
add_pdn_stripe -grid sram_r0 -layer Metal5 -starts_with POWER -width $array_width \
    -offset $array_first -pitch $array_pitch -number_of_straps $array_pairs
add_pdn_connect -grid sram_r0 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_r0 -layers {Metal5 TopMetal1}

set array_last [expr {$array_first + ($array_pairs - 0.5) * $array_pitch}]
define_pdn_grid -name sram_mx -macro -cells $sram_master -orient MX -voltage_domains CORE
add_pdn_stripe -grid sram_mx -layer Metal5 -nets VDD -width $band_width \
    -offset [expr {$sram_height - $band_centre}] -pitch $sram_height -number_of_straps 1
add_pdn_stripe -grid sram_mx -layer Metal5 -starts_with GROUND -width $array_width \
    -offset [expr {$sram_height - $array_last}] -pitch $array_pitch -number_of_straps $array_pairs
add_pdn_connect -grid sram_mx -layers {Metal4 Metal5}
add_pdn_connect -grid sram_mx -layers {Metal5 TopMetal1}
