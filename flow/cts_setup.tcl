# Scan enable tree, port buffers and the SRAM clock pins, ahead of the clock tree
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_enable.tcl]
source [file join $flow_dir port_buffers.tcl]

# The SRAMs get a branch of their own once the tree is built (cts_repair.tcl).
source [file join $flow_dir sram_clock.tcl]
detach_sram_clocks

global_connect
detailed_placement
