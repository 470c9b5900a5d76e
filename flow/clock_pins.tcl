# Pins of a clock's network from its source ports down, as {pin kind} pairs: the inputs and outputs of the
# tree's buffers, inverters and other logic (tree), of the clock gates (gate), and the clock pins of registers
# and SRAMs (sink). A clock that reaches a register's data pin gives that pin as data.
proc clock_network_pins {clock} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set nets {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend nets [get_nets [get_full_name $source]]
    }
    set seen [dict create]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[dict exists $clock_pins $name] || [string match fakeram* $master]} {
                lappend found [list $pin sink]
                continue
            }
            if {[dict exists $registers [get_full_name $cell]] && ![string match ICG* $master]} {
                lappend found [list $pin data]
                continue
            }
            set kind [expr {[string match ICG* $master] ? "gate" : "tree"}]
            lappend found [list $pin $kind]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found [list $output $kind]
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

# One line on the slew at every pin of every clock network: the worst tree or gate pin, the worst register or
# SRAM clock pin, and the count over the limit.
proc clock_slew_line {limit} {
    set worst [dict create tree {0.0 none} sink {0.0 none}]
    set over 0
    set count 0
    foreach clock [all_clocks] {
        foreach entry [clock_network_pins [get_name $clock]] {
            lassign $entry pin kind
            set slew [get_property $pin slew_max]
            set group [expr {$kind eq "sink" ? "sink" : "tree"}]
            if {$slew > [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slew [get_full_name $pin]]
            }
            if {$slew > $limit} {
                incr over
            }
            incr count
        }
    }
    format "clock slew tree %.1f at %s, sinks %.1f at %s, %d of %d clock network pins over %s ps" \
        {*}[dict get $worst tree] {*}[dict get $worst sink] $over $count $limit
}
