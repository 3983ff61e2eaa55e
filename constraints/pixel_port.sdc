# The pixel interface, synchronous to clk_pix. Its budgets count from the mean
# clock arrival at the registers (at_mean_arrival, from /opt/signoff/sdc.tcl,
# which the mode file sources): 3.4 ns outside the block each way, and no hold
# margin asked of the outside (-min 0).
set cac_pix_clock [at_mean_arrival clk_pix]
set cac_pix_inputs [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]}]
set cac_pix_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_data[*]}]

set_input_delay {*}$cac_pix_clock -max 3.4 $cac_pix_inputs
set_input_delay {*}$cac_pix_clock -min 0.0 $cac_pix_inputs
set_output_delay {*}$cac_pix_clock -max 3.4 $cac_pix_outputs
set_output_delay {*}$cac_pix_clock -min 0.0 $cac_pix_outputs
