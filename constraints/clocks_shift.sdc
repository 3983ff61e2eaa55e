# Clocks of the scan shift mode: the tester drives both clock ports at 25 MHz.
# The two clocks keep their functional names, so that the port and crossing
# files serve every mode alike.
set cac_pix_period 40.0
set cac_reg_period 40.0

create_clock -name clk_pix -period $cac_pix_period [get_ports clk_pix]
create_clock -name clk_reg -period $cac_reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.255 [get_clocks {clk_pix clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_reg}]
