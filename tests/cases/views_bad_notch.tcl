# A copy of the abstract whose M3 obstruction covers the bounding box, notch included, on which the view
# check must fail.
set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "    LAYER M3 ;\n" [string range $text [string first "\n  OBS\n" $text] end]]
set start [expr {$start + [string first "\n  OBS\n" $text]}]
set end [string first "    LAYER " $text [expr {$start + 1}]]
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
set lef $::env(CHECK_DIR)/cli_rsrp.lef
set channel [open $lef w]
puts -nonewline $channel [string replace $text $start [expr {$end - 1}] "    LAYER M3 ;\n      RECT 0 0 $width $height ;\n"]
close $channel
