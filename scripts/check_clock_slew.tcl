set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/$mode.sdc
source flow/clock_pins.tcl

set failures 0
proc result {name ok detail} {
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# LIBRARIES AND LAYOUT
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_verilog $::env(NETLIST)
link_design cli_rsrp
read_spef $::env(SPEF)
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

# LIMITS
# The clock-path transition limit of each clock, as the mode's constraints set it. LIMIT replaces it for a
# damaged run.
set limits [dict create]
set channel [open $sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s+-clock_path\s+\[get_clocks\s+(\S+)\]} $line -> value clock]} {
        dict set limits $clock $value
    }
}
close $channel
if {[info exists ::env(LIMIT)]} {
    dict for {clock value} $limits {
        dict set limits $clock $::env(LIMIT)
    }
}

# Nets of the clock network that the SPEF leaves out would be timed without wires.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare [dict create]
foreach row [split $text \n] {
    if {[regexp {^\s+(\S+)$} $row -> pin]} {
        dict set bare $pin 1
    }
}

# SLEW AT EVERY PIN OF EACH TREE
set table [open $::env(TABLE) w]
puts $table "corner\tmode\tclock\tkind\tpin\tcell\tslew_ps\tlimit_ps"
foreach clock $clocks {
    set name "clock_slew $corner $mode $clock"
    if {![dict exists $limits $clock]} {
        result $name 0 "$sdc sets no set_max_transition -clock_path on $clock"
        continue
    }
    set limit [dict get $limits $clock]
    set pins [clock_network_pins $clock]
    set counts [dict create tree 0 gate 0 sink 0 data 0]
    set over {}
    set unread {}
    set unannotated 0
    set worst [dict create]
    foreach entry $pins {
        lassign $entry pin kind
        dict incr counts $kind
        set pin_name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $bare $pin_name]} {
            incr unannotated
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend unread $pin_name
            continue
        }
        puts $table [join [list $corner $mode $clock $kind $pin_name $cell [format %.2f $slew] $limit] \t]
        set group [expr {$kind eq "sink" ? "sink" : "tree"}]
        if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slew $pin_name $cell]
        }
        if {$slew > $limit} {
            lappend over [list $slew $pin_name $kind $cell]
        }
    }

    foreach group {tree sink} label {"tree or gate pin" "register or SRAM clock pin"} {
        if {[dict exists $worst $group]} {
            lassign [dict get $worst $group] slew pin_name cell
            puts [format "worst %s %s %s %s: %.1f ps at %s (%s)" $label $corner $mode $clock $slew $pin_name $cell]
        }
    }
    set summary [format "%d pins (%d tree, %d gate, %d sink, %d data), limit %s ps" [llength $pins] \
                     [dict get $counts tree] [dict get $counts gate] [dict get $counts sink] [dict get $counts data] $limit]
    if {[dict get $counts sink] == 0} {
        result $name 0 "no register or SRAM clock pin found, $summary"
    } elseif {[llength $unread]} {
        result $name 0 "no slew at [llength $unread] pins, first [lindex $unread 0]"
    } elseif {$unannotated} {
        result $name 0 "$unannotated pins on nets that the SPEF leaves out"
    } elseif {[llength $over]} {
        set over [lsort -real -decreasing -index 0 $over]
        foreach item [lrange $over 0 19] {
            lassign $item slew pin_name kind cell
            puts [format "OVER %s %s %s %.1f ps at %s (%s, %s)" $corner $mode $clock $slew $pin_name $kind $cell]
        }
        lassign [lindex $over 0] slew pin_name kind cell
        result $name 0 [format "%d pins over %s ps, worst %.1f ps at %s (%s), %s" [llength $over] $limit $slew \
                             $pin_name $cell $summary]
    } else {
        result $name 1 $summary
    }
}
close $table

# INSERTION DELAY
# Mean and spread of the register clock pins' arrivals (the sinks that set the port budgets), for the record.
foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    set times {}
    dict for {pin corners} $pins {
        lappend times [expr {[sta::time_sta_ui [lindex [dict values $corners] 0]]}]
    }
    if {![llength $times]} {
        result "clock_arrival $corner $mode $clock" 0 "no register clock pin has an arrival"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    puts [format "arrival %s %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps (spread %.1f ps)" $corner $mode \
              $clock [llength $times] $mean $first $last [expr {$last - $first}]]
}

exit [expr {$failures ? 1 : 0}]
