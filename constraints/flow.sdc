# The layout flow's constraints: the functional clocks, with test_mode and
# scan_en left free, so that the flow repairs the functional and the shift
# paths in one go (the shift clocks are slower, so setup in shift follows;
# hold uses the same uncertainty in both). The sign-off modes func.sdc and
# shift.sdc hold the two pins by case analysis instead.
# Source it again after clock tree synthesis, with ::clock_tree_built set to
# 1, so that the port delays take the built tree's mean arrival. Once is all:
# /opt/signoff/sdc.tcl refuses to replace a delay that has a reference pin.
set cac_sdc_dir [file dirname [info script]]
source $cac_sdc_dir/clocks_func.sdc
source $cac_sdc_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $cac_sdc_dir/pixel_port.sdc
source $cac_sdc_dir/register_port.sdc
source $cac_sdc_dir/scan_port.sdc
source $cac_sdc_dir/crossings.sdc
