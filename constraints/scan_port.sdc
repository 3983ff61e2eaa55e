# The scan ports. Chain k runs from scan_in[k] to scan_out[k] and stays in one
# clock: chains 0 to 6 in clk_pix, chain 7 in clk_reg. A flow that stitches
# the chains otherwise sets cac_scan_chain_clocks before sourcing this file.
# Each way the outside takes a quarter of the chain's clock period, counted
# from the mean clock arrival: the budget of 10 ns at the 40 ns of shift, and
# the same share under the functional clocks of func and the flow.
if {![info exists cac_scan_chain_clocks]} {
    set cac_scan_chain_clocks {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_reg}
}
foreach {cac_clock_name cac_clock_period} [list clk_pix $cac_pix_period clk_reg $cac_reg_period] {
    set cac_chain_in {}
    set cac_chain_out {}
    set cac_chain 0
    foreach cac_chain_clock $cac_scan_chain_clocks {
        if {$cac_chain_clock eq $cac_clock_name} {
            lappend cac_chain_in "scan_in\[$cac_chain\]"
            lappend cac_chain_out "scan_out\[$cac_chain\]"
        }
        incr cac_chain
    }
    if {[llength $cac_chain_in] == 0} continue
    set cac_scan_clock [at_mean_arrival $cac_clock_name]
    set cac_scan_delay [expr {0.25 * $cac_clock_period}]
    set_input_delay {*}$cac_scan_clock -max $cac_scan_delay [get_ports $cac_chain_in]
    set_input_delay {*}$cac_scan_clock -min 0.0 [get_ports $cac_chain_in]
    set_output_delay {*}$cac_scan_clock -max $cac_scan_delay [get_ports $cac_chain_out]
    set_output_delay {*}$cac_scan_clock -min 0.0 [get_ports $cac_chain_out]
}
