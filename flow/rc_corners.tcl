# Wire parasitics for estimates, by corner
# Sign-off takes the slow corner's wires at 1.12 times the kit's nominal
# capacitance and the fast corner's at 0.88 times. The platform's per-layer
# values are nominal, so each corner gets them scaled alike. Resistance is
# scaled too, which sign-off leaves nominal: it keeps a little more setup
# margin on long wires at the slow corner.

set rc_scales {slow 1.12 fast 0.88}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] \n]
close $platform_rc

foreach line $rc_lines {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
        continue
    }
    foreach {corner scale} $rc_scales {
        set command {}
        set scale_next 0
        foreach word $line {
            if {$scale_next} {
                set word [expr {$word * $scale}]
            }
            set scale_next [expr {$word in {-resistance -capacitance}}]
            lappend command $word
        }
        {*}$command -corner $corner
    }
}
