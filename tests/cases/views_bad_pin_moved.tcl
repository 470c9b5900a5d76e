# A copy of the abstract with the pin tone_data[0] one M4 track lower on the notch wall, on which the view
# check must fail.
set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "  PIN tone_data\[0\]\n" $text]
set end [string first "  END tone_data\[0\]\n" $text]
set pin [string range $text $start $end]
regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin rect x1 y1 x2 y2
set moved [format "RECT %s %.3f %s %.3f ;" $x1 [expr {$y1 - 0.048}] $x2 [expr {$y2 - 0.048}]]
set lef $::env(CHECK_DIR)/cli_rsrp.lef
set channel [open $lef w]
puts -nonewline $channel [string replace $text $start $end [string map [list $rect $moved] $pin]]
close $channel
