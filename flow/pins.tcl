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

# REPORT STREAM
# On the west edge of the west arm, below the profile SRAM and beside the peak and report logic.
set_io_pin_constraint -pin_names [get_ports {rpt_*}] -region left:[expr {$notch_y + 1}]-[expr {$core_top - 24}]

# BUS, RESETS AND SCAN
# On the south edge: the AHB-Lite side west of the compute clock, under its strip, and scan east of it.
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn}] -region bottom:4-[expr {$notch_x / 2 - 4}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region bottom:[expr {$notch_x / 2 + 4}]-[expr {$notch_x - 4}]
place_pins -hor_layers M4 -ver_layers M5

save_stage 3_pins
