# The top's constraints without the derate of the models' delay arcs, on which the view check must fail.
set channel [open $top_sdc]
set text [read $channel]
close $channel
set top_sdc $::env(CHECK_DIR)/cli_rsrp_top.sdc
set channel [open $top_sdc w]
puts -nonewline $channel [regsub -all -line {^set_timing_derate .*$} $text {}]
close $channel
