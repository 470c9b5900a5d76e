source flow/setup.tcl
source flow/outline.tcl

# TONE STREAM
# On the notch's east-facing wall, facing the FFT buffer, beside the ingress strip east of residual set 0.
# The pins take every 24th M4 track, counted from the first at 0.012 um, and each reaches the wall.
# The router counts the notch as wide M4 metal and marks a short and an end-of-line spacing at each pin.
# The pins touch the wall all the same, since the FFT buffer's wires join them there (run tone_pins).
set tone_ports {tone_valid tone_first tone_last tone_ready}
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend tone_ports "tone_data\[$bit\]"
}
set pitch [expr {24 * 0.048}]
set tone_top [expr {[snap [expr {$core_notch_y + 44.0} ] 0.048] + 0.012}]
foreach port $tone_ports {
    place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - 0.042}] $tone_top] -pin_size {0.084 0.024}
    set tone_top [expr {$tone_top - $pitch}]
}

# COMPUTE CLOCK
# Under the lane array, so that the tree's trunk runs straight north into it.
place_pin -pin_name clk -layer M5 -location [list [expr {[snap [expr {$notch_x / 2}] 0.048] + 0.012}] 0] \
    -force_to_die_boundary

# REPORT STREAM, BUS, RESETS AND SCAN
# The report pins stand on the west edge of the west arm, below the profile SRAM and beside the peak and report
# logic. The AHB-Lite pins, hclk and hresetn stand on the south edge west of the compute clock, under the bus
# strip, and rst_n and scan east of it. The pin placer chose their order within those spans from the data flow
# for release 1.2, and they stay where it put them, so that every later layout keeps the abstract that the top
# routes to. flow/pin_places.tsv holds them, written by scripts/pin_table.py from that release's routed DEF.
set placed 0
set table [open flow/pin_places.tsv]
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name layer x y width height
    if {[string match "#*" $name] || $name eq "name" || [lsearch -exact $tone_ports $name] >= 0 || $name eq "clk"} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $table
set expected [expr {[llength [get_ports *]] - [llength $tone_ports] - 1}]
if {$placed != $expected} {
    error "pin table places $placed pins, the design has $expected besides the tone pins and clk"
}

save_stage 3_pins
