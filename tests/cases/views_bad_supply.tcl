# A copy of the abstract without the pin VSS, its M9 straps lost, on which the view check must fail.
set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "  PIN VSS\n" $text]
set end [string first "  END VSS\n" $text]
set lef $::env(CHECK_DIR)/cli_rsrp.lef
set channel [open $lef w]
puts -nonewline $channel [string replace $text $start [expr {$end + [string length "  END VSS\n"] - 1}]]
close $channel
