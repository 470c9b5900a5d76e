# A copy of the timing model without its pin tone_data[7], on which the view check must fail.
set channel [open $lib]
set text [read $channel]
close $channel
set start [string first {    pin("tone_data[7]") } $text]
set end [string first "\n    \}\n" $text $start]
set lib $::env(CHECK_DIR)/views_bad_[string tolower $corner].lib
set channel [open $lib w]
puts -nonewline $channel [string replace $text $start [expr {$end + 6}]]
close $channel
