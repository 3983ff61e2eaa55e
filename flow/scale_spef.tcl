# Scaling of extracted parasitics by corner
# Extraction gives the kit's nominal values, and sign-off times the slow
# corner at 1.12 times their capacitance and the fast corner at 0.88 times.
# scale_spef writes a copy of a SPEF file with every capacitance and
# resistance multiplied by one factor, as rc_corners.tcl scales the
# estimates. The routed ECO (eco.tcl) and the metal-fix trial
# (metal_fix_trial.tcl) both source it.

proc scale_spef {source target scale} {
    set input [open $source]
    set output [open $target w]
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^(\*\S+)} $line -> section]} {
            if {$section eq "*D_NET" && [regexp {^(\S+\s+\S+\s+)(\S+)(.*)$} $line -> head value tail]} {
                set line $head[expr {$value * $scale}]$tail
            }
        } elseif {$section in {*CAP *RES} && [regexp {^(\S+\s.*\s)(\S+)\s*$} $line -> head value]} {
            set line $head[expr {$value * $scale}]
        }
        puts $output $line
    }
    close $input
    close $output
}
