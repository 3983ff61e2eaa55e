# Clocks of the functional mode: the pixel clock at 117.5 MHz and the register
# clock at 50 MHz. The two come from unrelated sources; crossings.sdc bounds
# the paths between them.
# The 141 MHz speed grade's mode files set cac_grade_pix_period before this one.
set cac_pix_period 8.51
if {[info exists cac_grade_pix_period]} {
    set cac_pix_period $cac_grade_pix_period
}
set cac_reg_period 20.0

create_clock -name clk_pix -period $cac_pix_period [get_ports clk_pix]
create_clock -name clk_reg -period $cac_reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.255 [get_clocks {clk_pix clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_reg}]
