set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# ROUTED TIMING
# One corner a session, with functional constraints, on the SPEF that OpenROAD extracts from the stage as
# sign-off does (flow/extract.tcl). The kit has one set of RC rules, so every corner reads the same file.
# The port budgets count from the mean clock arrival, so the constraints are read again on the extracted
# wires, and the SPEF after them, in sign-off's order. Budgets taken before the wires were in cost port paths
# up to 7 ps against sign-off.
set spef [file rootname $::env(STAGE_IN)].spef
read_spef $spef
read_sdc constraints/func.sdc
read_spef $spef
set report $::env(STAGE_DIR)/timing_route_[string tolower $corner].txt
set channel [open $report w]
foreach side {max min} {
    puts $channel "$corner worst slack $side [format %.1f [worst_slack -$side]]"
    puts $channel "$corner tns $side [format %.1f [total_negative_slack -$side]]"
}

# CLOCK SLEW
# Every pin of both clock networks against the constraints' limit.
source flow/clock_pins.tcl
puts $channel "$corner [clock_slew_line 60.0]"
close $channel

report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
