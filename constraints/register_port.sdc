# The register port, synchronous to clk_reg: 10 ns outside the block each
# way, counted from the mean clock arrival, and -min 0.
set cac_reg_clock [at_mean_arrival clk_reg]
set cac_reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set cac_reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$cac_reg_clock -max 10.0 $cac_reg_inputs
set_input_delay {*}$cac_reg_clock -min 0.0 $cac_reg_inputs
set_output_delay {*}$cac_reg_clock -max 10.0 $cac_reg_outputs
set_output_delay {*}$cac_reg_clock -min 0.0 $cac_reg_outputs
