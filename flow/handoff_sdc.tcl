# Self-contained copy of a sign-off mode's SDC, for the final layout

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_spef -corner slow $::env(SLOW_SPEF_FILE)
read_spef -corner fast $::env(FAST_SPEF_FILE)

set mode_sdc $::env(MODE_SDC)
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Reference pins
# The port delays count from the register clock pin nearest the mean clock
# arrival. With both corners loaded, the pin is chosen to be near the mean
# at each, where sign-off picks one for each corner.
set references {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set options [at_mean_arrival $name]
    set pin [dict get $options -reference_pin]
    dict set references $name [get_full_name $pin]
    puts "$name counts from [get_full_name $pin]"
}

# Text of the mode
# Files in the mode's own folder are written in where they are sourced. The
# sign-off helper that defines at_mean_arrival is replaced by a proc that
# returns the pins found above, so that no file outside is needed. The helper
# also propagates the clocks once the tree is built, so the copy does too.
set sdc_dir [file dirname [file normalize $mode_sdc]]
set lookup "set_propagated_clock \[all_clocks\]\n"
append lookup "proc at_mean_arrival {clock} \{\n    switch -exact -- \$clock \{\n"
dict for {name pin} $references {
    append lookup "        [list $name] { list -clock $name -reference_pin \[get_pins [list $pin]\] }\n"
}
append lookup "        default { list -clock \$clock }\n    \}\n\}\n"

proc inline_sdc {file sdc_dir lookup} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set text ""
    foreach line $lines {
        if {![regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
            append text $line\n
            continue
        }
        set path [string map [list {$cac_sdc_dir} $sdc_dir] $path]
        if {[file dirname [file normalize $path]] eq $sdc_dir} {
            append text "\n# [file tail $path]\n" [inline_sdc $path $sdc_dir $lookup] \n
        } else {
            append text "\n# Port budgets from the final layout's clock tree\n" $lookup
        }
    }
    return $text
}

set mode [file rootname [file tail $mode_sdc]]
set output [open $::env(OUTPUT_SDC) w]
puts $output "# Mode $mode of the block cac, with the files that it sources written in"
puts -nonewline $output [inline_sdc $mode_sdc $sdc_dir $lookup]
close $output
