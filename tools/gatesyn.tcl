# Synthesis of cac at the slow corner; tools/tools.mk gives the arguments

set options [dict create -files "" -out build/synth -sdc constraints/flow.sdc \
                 -threads 4 -param {} -effort medium -top cac \
                 -resets {rst_pix_n rst_reg_n}]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        error "gatesyn.tcl: unknown option $name (known: [dict keys $options])"
    }
    if {$name eq "-param"} {
        dict lappend options -param $value
    } else {
        dict set options $name $value
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

# The RTL files, one a line; blank lines and lines that start with # are skipped.
set list_file [dict get $options -files]
if {$list_file eq ""} {
    error "gatesyn.tcl: give the RTL file list with -files"
}
set rtl_files {}
set channel [open $list_file r]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend rtl_files $line
    }
}
close $channel

# The platform's views, which the layout flow and sign-off read too: the
# technology LEF first, the cells' slow Liberty first (it sets the units), the
# SRAM's slow Liberty last.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/${sram}_slow_1p08V_125C.lib

set_thread_count [dict get $options -threads]
read_liberty $cell_lib
read_liberty $sram_lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# Cells that synthesis must not choose:
# - the platform's list: the clock gates (the RTL instantiates sg13g2_slgcp_1
#   itself, in cac_clock_gate), the bus keeper and the double-strength
#   dfrbp_2;
# - scan flip-flops, which the layout flow swaps in for the plain ones;
# - latches, three-state drivers and delay cells, which the RTL does not ask
#   for (the delay cells are left to hold repair);
# - the antenna diode.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_antennanp
}

# Registers stay as the RTL writes them, so that sign-off's register-by-register
# checks and eqcheck pair them by name: none is dropped for being constant or
# equal to another, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The asynchronous reset inputs, one for each clock domain.
if {[llength [dict get $options -resets]]} {
    set_reset_inputs [dict get $options -resets]
}

set rtl_options [list -top $top]
foreach parameter [dict get $options -param] {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$rtl_files
link_design $top

# The clock gates that the RTL places stay, also one whose enable synthesis
# could prove constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "gatesyn.tcl: [llength $clock_gates] sg13g2_slgcp_1 instances kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Tie cells that the RTL places stay too, also one whose output is left open.
set tie_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
puts "gatesyn.tcl: [llength $tie_cells] tie cell instances kept"
if {[llength $tie_cells]} {
    set_dont_touch $tie_cells
}

# The flow's constraints; they source /opt/signoff/sdc.tcl for the port budgets.
# An empty -sdc builds for area alone (for a trial of one module as the top).
if {[dict get $options -sdc] ne ""} {
    read_sdc -read_dir /opt/signoff [dict get $options -sdc]
}

synthesize -effort [dict get $options -effort] -stages $out/stages

report_results > $out/results.rpt
report_estimate > $out/timing.rpt
report_checks -path_count 5 >> $out/timing.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/$top.v

# Counts: logic cells are all cells but buffers and ties (sign-off's figure
# logic_cells); flip-flops are the edge-triggered registers.
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    dict incr counts all
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
        if {[get_property $cell is_macro]} {
            set macro_area [expr {$macro_area + $cell_area}]
        }
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
        continue
    }
    if {[string match sg13g2_tie* $kind]} {
        dict incr counts ties
        continue
    }
    dict incr counts logic
    if {[string match sg13g2_*df* $kind]} {
        dict incr counts flops
    } elseif {$kind eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gates
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
    }
}
set report [open $out/counts.txt w]
puts $report "top $top"
puts $report "parameters [expr {[llength [dict get $options -param]] ? [join [dict get $options -param] { }] : "as the RTL sets them"}]"
puts $report "logic_cells [dict get $counts logic]"
puts $report "all_cells [dict get $counts all]"
puts $report "buffers [dict get $counts buffers]"
puts $report "ties [dict get $counts ties]"
puts $report "flops [dict get $counts flops]"
puts $report "clock_gates [dict get $counts clock_gates]"
puts $report "macros [dict get $counts macros]"
puts $report "area_um2 [format %.1f $area]"
puts $report "cell_area_um2 [format %.1f [expr {$area - $macro_area}]]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report
puts "gatesyn.tcl: [join [lmap {name value} [dict get $counts] {list $name $value}] {, }],\
 area_um2 [format %.1f $area] (cells [format %.1f [expr {$area - $macro_area}]], macros [format %.1f $macro_area])"
