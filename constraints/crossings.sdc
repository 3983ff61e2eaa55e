# Paths between the two asynchronous clocks, and from the asynchronous reset
# inputs. Each keeps a bound on its delay (at most the specification's
# max_delay_ns: 8.5 ns, and 7.0 ns in the 141 MHz speed grade, whose mode files
# set cac_grade_max_delay first) counted without clock latency, and loses only
# its hold check.
set cac_max_delay 8.5
if {[info exists cac_grade_max_delay]} {
    set cac_max_delay $cac_grade_max_delay
}

# Crossings in the RTL: the request and acknowledge synchronizers (cac_sync)
# of the settings handshake and of the status handshake, and the held settings
# set and status words, which their handshakes keep stable while the
# synchronized request is seen.

# clk_reg to clk_pix: the settings request into its synchronizer and the held
# set into the capture registers; bounded to one pixel clock so that every bit
# lands before the synchronized request can load it.
set_max_delay $cac_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# clk_reg to clk_pix: the clocks are asynchronous, so a hold check has no edge to refer to.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]

# clk_pix to clk_reg: the settings acknowledge and the status handshake into
# their synchronizers and the held status into its capture registers; bounded
# as above, well within one register clock.
set_max_delay $cac_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# clk_pix to clk_reg: the clocks are asynchronous, so a hold check has no edge to refer to.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]

# The reset inputs assert asynchronously into their cac_reset_sync, and in
# test_mode reach the registers' clear pins straight: bound the delay to their
# recovery checks.
set_max_delay $cac_max_delay -ignore_clock_latency -from [get_ports {rst_pix_n rst_reg_n}]
# The reset inputs have no clock, so their removal check has no edge to refer to.
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]
