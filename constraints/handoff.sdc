# Functional mode for the block's timing views, as func.sdc without the input drivers
set cac_sdc_dir [file dirname [info script]]
source $cac_sdc_dir/clocks_func.sdc

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Output load and on-chip variation of environment.sdc
# The drivers are left out because the timing model would count the clock
# port's driver into every arc, and the chip times its own driver anyway.
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
source /opt/signoff/sdc.tcl
source $cac_sdc_dir/pixel_port.sdc
source $cac_sdc_dir/register_port.sdc
source $cac_sdc_dir/scan_port.sdc
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

source $cac_sdc_dir/crossings.sdc
