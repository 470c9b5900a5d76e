set clock_tree_built 1
source flow/corners.tcl

# TIMING AFTER THE TREE
# Propagated clocks, port delays from the mean arrival, wires estimated from the placement.
estimate_parasitics -placement
set report $::env(STAGE_DIR)/timing_cts.txt
set channel [open $report w]
foreach corner {SS FF} {
    foreach side {max min} {
        puts $channel "$corner worst slack $side [format %.1f [worst_slack -$side -corner $corner]]"
        puts $channel "$corner tns $side [format %.1f [total_negative_slack -$side -corner $corner]]"
    }
}
close $channel

foreach corner {SS FF} {
    report_clock_skew -setup -corner $corner -digits 1 >> $report
    report_clock_skew -hold -corner $corner -digits 1 >> $report
    report_clock_latency -corner $corner -digits 1 >> $report
}

# CLOCK SLEW
# Every pin of both clock networks, over both corners, which is the slow one's, against the constraints' limit.
source flow/clock_pins.tcl
set channel [open $report a]
puts $channel [clock_slew_line 60.0]
close $channel

report_checks -path_delay max -group_path_count 10 -format end -corner SS >> $report
report_checks -path_delay min -group_path_count 10 -format end -corner FF >> $report
report_checks -path_delay max -corner SS -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner FF -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# PORT REGISTERS AGAINST THE MEAN
# Port budgets count from the mean arrival, so the registers behind the ports must lie close to it.
set inputs [get_ports {tone_* rpt_* ahb_*} -filter "direction == input"]
set outputs [get_ports {tone_* rpt_* ahb_*} -filter "direction == output"]
set port_cells [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
set channel [open $report a]
foreach clock {clk hclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set where ""
        dict for {pin time} $pins {
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] && abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
                set where [get_full_name $pin]
            }
        }
        puts $channel [format "%s %s: %d registers from %.1f to %.1f ps, mean %.1f; port register furthest from it %+.1f at %s" \
            $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $worst $where]
    }
}
close $channel

# HOLD CELLS
# Where the hold repair put its cells, and how many of them serve the SRAM inputs from the pair channels.
source flow/outline.tcl
source flow/region_boxes.tcl
set dbu [$region_block getDbUnitsPerMicron]
set channels [concat [pair_channels $set0_row] [pair_channels $set1_row]]
set total 0
set in_channels 0
set to_srams 0
foreach inst [$region_block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set net [[$inst findITerm Y] getNet]
    set sram 0
    while {$net ne ""} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set sram 1
            } elseif {[string match hold* [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net [expr {$sram ? "" : $next}]
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {$sram && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr in_channels
        }
    }
    incr to_srams $sram
}
set channel [open $report a]
puts $channel "hold cells $total, $to_srams of them before SRAM inputs, $in_channels of those in the pair channels"
close $channel
