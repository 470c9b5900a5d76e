source flow/setup.tcl

# PLACED TIMING
# Ideal clocks, with wires estimated from the placement.
estimate_parasitics -placement
set report $::env(STAGE_DIR)/timing_[string tolower $corner].txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
