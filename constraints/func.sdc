# Sign-off mode func: functional operation, test_mode = 0 and scan_en = 0.
# Read from the project's root; the common parts lie beside this file.
set cac_sdc_dir [file dirname [info script]]
source $cac_sdc_dir/clocks_func.sdc

# Functional mode: test_mode = 0 gives every register its synchronized reset.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en = 0 keeps the scan chains and the clock gates' test enable shut.
set_case_analysis 0 [get_ports scan_en]

source $cac_sdc_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $cac_sdc_dir/pixel_port.sdc
source $cac_sdc_dir/register_port.sdc

# The scan ports get the delays of the flow, so that none is left without one,
# and then no path: the specification times them in shift alone. Until the
# layout flow swaps in the scan flip-flops and stitches the chains, scan_in
# reaches nothing and scan_out is tied low, so there is no path to cut.
source $cac_sdc_dir/scan_port.sdc
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]} {
    # Functional mode: with scan_en at 0 no register takes scan_in, so its paths carry nothing.
    set_false_path -from [get_ports {scan_in[*]}]
    # Functional mode: scan_out only shows each chain's last register, which the chip ignores.
    set_false_path -to [get_ports {scan_out[*]}]
}

source $cac_sdc_dir/crossings.sdc
