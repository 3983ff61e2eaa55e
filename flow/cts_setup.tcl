# Scan enable tree and port buffers, ahead of the clock tree
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_enable.tcl]
source [file join $flow_dir port_buffers.tcl]

global_connect
detailed_placement
