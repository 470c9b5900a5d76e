# The floorplan check stopped by a script error after its first two PASS lines, with no FAIL line printed.
# Every line still goes out, so the stop shows where the later checks were left unrun.
rename ::puts ::damage_puts
set ::damage_passes 0
proc ::puts {args} {
    ::damage_puts {*}$args
    if {[string match "PASS *" [lindex $args end]] && [incr ::damage_passes] == 2} {
        error "damage: check stopped after two PASS lines"
    }
}
