# What lies outside the block: the drivers of its inputs, the load on its
# outputs, and on-chip variation. Sourced after the clocks and the case
# analysis, and before any port delay, so that the port delays see the loads.

# The clock ports are driven by sg13g2_buf_8, every other input by sg13g2_buf_4.
set cac_clock_ports [get_ports {clk_pix clk_reg}]
set cac_other_inputs [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]
                                 reg_req reg_write reg_addr[*] reg_wdata[*]
                                 rst_pix_n rst_reg_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $cac_clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $cac_other_inputs

# 10 fF on every output.
set_load 0.010 [all_outputs]

# 5% on-chip variation on cells and nets, on clock and data paths alike.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
