# A copy of the abstract without the pin rpt_data[5], on which the view check must fail.
set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "  PIN rpt_data\[5\]\n" $text]
set end [string first "  END rpt_data\[5\]\n" $text]
set lef $::env(CHECK_DIR)/cli_rsrp.lef
set channel [open $lef w]
puts -nonewline $channel [string replace $text $start [expr {$end + [string length "  END rpt_data\[5\]\n"] - 1}]]
close $channel
