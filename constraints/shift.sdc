# Sign-off mode shift: scan shift, test_mode = 1 and scan_en = 1, with the
# tester driving both clock ports at 25 MHz.
# Read from the project's root; the common parts lie beside this file.
set cac_sdc_dir [file dirname [info script]]
source $cac_sdc_dir/clocks_shift.sdc

# Scan shift: test_mode = 1 bypasses the reset synchronizers, so the reset ports reach the registers.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: scan_en = 1 selects the scan inputs and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source $cac_sdc_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $cac_sdc_dir/pixel_port.sdc
source $cac_sdc_dir/register_port.sdc
source $cac_sdc_dir/scan_port.sdc
source $cac_sdc_dir/crossings.sdc
