set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# ROUTED TIMING
# One corner a session, on parasitics extracted from the routed wires, with functional constraints. They are
# read back from SPEF, as sign-off reads them: annotated in the session alone, the same extraction timed
# setup 49 ps better and hold 45 ps worse at SS.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(STAGE_DIR)/route_[string tolower $corner].spef
write_spef $spef
read_spef $spef
set report $::env(STAGE_DIR)/timing_route_[string tolower $corner].txt
set channel [open $report w]
foreach side {max min} {
    puts $channel "$corner worst slack $side [format %.1f [worst_slack -$side]]"
    puts $channel "$corner tns $side [format %.1f [total_negative_slack -$side]]"
}

# CLOCK SLEW
# The largest transition at a register or SRAM clock pin. Sign-off holds it to 60 ps at the typical corner.
set worst 0.0
set where ""
set over 0
set clock_pins [concat [all_registers -clock_pins] [get_pins -hierarchical */clk -filter "direction == input"]]
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
    }
}
puts $channel "$corner clock slew [format %.1f $worst] at $where, $over of [llength $clock_pins] clock pins over 60 ps"
close $channel

report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
