set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set views $::env(VIEWS)
set lib $views/cli_rsrp_[string tolower $corner].lib

# Required times at an input and arrival times at an output, from the clock edge at the clock port, as
# lines of port, clock and edge, transition, side and time (ps). Ports held by case analysis, inputs that
# drive nothing and sides of an input that reach no check have none.
proc port_times {port} {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        return {}
    }
    if {$input && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]} {
        return {}
    }
    if {$input} {
        with_output_to_variable text [list report_required -digits 2 $port]
    } else {
        with_output_to_variable text [list report_arrival -digits 2 $port]
    }
    set lines {}
    foreach row [split $text \n] {
        if {![regexp {^\s*(?:\((\S+ [\^v])\))?\s*r (\S+):(\S+) f (\S+):(\S+)} $row -> clock rise_min rise_max fall_min fall_max]} {
            continue
        }
        if {$clock eq ""} {
            set clock none
        }
        foreach {transition side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
            if {$value ne "---" && !($input && [get_property $port slack_$side] eq "INF")} {
                lappend lines [list $name $clock $transition $side $value]
            }
        }
    }
    return $lines
}

# FLAT TIMING
# Run first, in sta with FLAT set: the final netlist on the corner's SPEF, whose port times go to TABLE for
# the comparison, which needs a session of its own because the model's cell bears the design's name.
if {[info exists ::env(FLAT)]} {
    foreach vt {LVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
    read_verilog $views/cli_rsrp.v
    link_design cli_rsrp
    read_spef $views/cli_rsrp_[string tolower $corner].spef

    # Drivers that the SPEF leaves out must have no load.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach row [split $text \n] {
        if {[regexp {^\s+(\S+)$} $row -> pin]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend bare $pin
            }
        }
    }

    # Functional and without the driving cell, as the models are written.
    set clock_tree_built 1
    set timing_model 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    # Clock ports carry only their clock, which the model states as clock tree paths.
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set channel [open $::env(TABLE) w]
    foreach port [get_ports *] {
        puts $channel [join [list port [get_full_name $port] [get_property $port direction]] \t]
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        foreach line [port_times $port] {
            puts $channel [join [concat time $line] \t]
        }
    }
    set cells [llength [get_cells *]]
    puts $channel "cells\t$cells"
    puts $channel "bare\t[llength $bare]\t[lrange $bare 0 2]"
    close $channel
    puts "flat $corner: [llength [get_ports *]] ports, $cells cells, setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
    exit 0
}

set failures 0
proc result {name ok detail} {
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# FLAT REFERENCE
set flat_ports {}
set flat_times {}
set flat_cells 0
set bare {unknown {}}
set channel [open $::env(TABLE)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        port { dict set flat_ports [lindex $fields 1] [lindex $fields 2] }
        time { dict set flat_times [lrange $fields 1 4] [lindex $fields 5] }
        cells { set flat_cells [lindex $fields 1] }
        bare { set bare [lrange $fields 1 2] }
    }
}
close $channel

# LAYOUT
# Cells other than fill, decap and taps, signal and supply pins with their directions, and the die's
# corners, from the routed DEF.
set logic_cells 0
set def_pins {}
set die {}
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA (.*);} $line -> points]} {
        set die [regexp -all -inline {[-\d]+} $points]
    } elseif {[regexp {^COMPONENTS \d+} $line]} {
        while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
            if {[regexp {^\s*- \S+ (\S+)} $line -> master] && ![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
                incr logic_cells
            }
        }
    } elseif {[regexp {^PINS \d+} $line]} {
        while {[gets $channel line] >= 0 && ![string match "END PINS*" $line]} {
            if {[regexp {^\s*- (\S+) .*\+ DIRECTION (\w+)} $line -> pin direction]} {
                dict set def_pins [string map {\\ {}} $pin] [string tolower $direction]
            }
        }
        break
    }
}
close $channel

# NETLIST AND PARASITICS
set signal_pins [dict remove $def_pins VDD VSS]
set turned [lmap {pin direction} $signal_pins {
    if {[dict exists $flat_ports $pin] && [dict get $flat_ports $pin] eq $direction} continue
    set pin
}]
result netlist [expr {[dict size $flat_ports] == [dict size $signal_pins] && ![llength $turned] && $flat_cells == $logic_cells}] \
    "[dict size $flat_ports] ports against [dict size $signal_pins] signal pins in the DEF, [llength $turned] missing or turned [lrange $turned 0 2]; $flat_cells cells against $logic_cells without fill, decap and taps"
result spef [expr {[lindex $bare 0] == 0}] "[lindex $bare 0] loaded nets without parasitics [lindex $bare 1]"

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/cli_rsrp.lef
set master [[ord::get_db] findMaster cli_rsrp]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_pins {}
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set missing [lmap pin [dict keys $def_pins] { if {[dict exists $lef_pins $pin]} continue; set pin }]
set extra [lmap pin [dict keys $lef_pins] { if {[dict exists $def_pins $pin]} continue; set pin }]
set turned [lmap pin [dict keys $signal_pins] {
    if {![dict exists $lef_pins $pin] || [dict get $lef_pins $pin] eq [dict get $signal_pins $pin]} continue
    set pin
}]
result abstract_pins [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "[dict size $lef_pins] pins against [dict size $def_pins] in the DEF; missing [llength $missing] [lrange $missing 0 2], extra [llength $extra] [lrange $extra 0 2], direction [llength $turned] [lrange $turned 0 2]"

set xs [lmap {x y} $die { set x }]
set ys [lmap {x y} $die { set y }]
set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
result abstract_size [expr {abs([lindex $size 0] - $width) < 0.001 && abs([lindex $size 1] - $height) < 0.001}] \
    "SIZE [join $size { by }] against the die's bounding box of $width by $height um"

# The L survives only if the notch, the corner of the bounding box outside the die, is free of obstructions.
set notch_x [tcl::mathfunc::min {*}[lmap x $xs { if {$x == 0 || $x == [tcl::mathfunc::max {*}$xs]} continue; set x }]]
set notch_y [tcl::mathfunc::min {*}[lmap y $ys { if {$y == 0 || $y == [tcl::mathfunc::max {*}$ys]} continue; set y }]]
set blocked {}
foreach obstruction [$master getObstructions] {
    if {[$obstruction xMax] > $notch_x && [$obstruction yMax] > $notch_y} {
        dict set blocked [[$obstruction getTechLayer] getName] 1
    }
}
puts "NOTE abstract_notch: obstructions reach into the notch above ([expr {$notch_x / double($dbu)}], [expr {$notch_y / double($dbu)}]) on [dict size $blocked] layers ([join [dict keys $blocked] {, }])"

# TIMING MODEL
# Pins are counted in the file, since the reader groups bit pins into buses and fills a gap in a bus.
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}
set channel [open $lib]
set text [read $channel]
close $channel
set model_pins {}
foreach {match pin direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
    dict set model_pins $pin $direction
}
set missing [lmap pin [dict keys $signal_pins] { if {[dict exists $model_pins $pin]} continue; set pin }]
set extra [lmap pin [dict keys $model_pins] { if {[dict exists $signal_pins $pin]} continue; set pin }]
result model_pins [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $model_pins] pins against [dict size $signal_pins] signal pins in the DEF; missing [llength $missing] [lrange $missing 0 2], extra [llength $extra] [lrange $extra 0 2]"

# The model alone, in a wrapper whose ports follow the DEF.
set ports {}
dict for {pin direction} $signal_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
        set width [expr {[dict exists $ports $bus] ? max($bit + 1, [lindex [dict get $ports $bus] 1]) : $bit + 1}]
        dict set ports $bus [list $direction $width]
    } else {
        dict set ports $pin [list $direction 0]
    }
}
set wrapper $::env(CHECK_DIR)/views_wrapper_[string tolower $corner].v
set channel [open $wrapper w]
puts $channel "module views_wrapper ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction width
    puts $channel "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $channel "  cli_rsrp u_block ([join [lmap name [dict keys $ports] { format {.%s(%s)} $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_liberty $lib
read_verilog $wrapper
if {[catch {link_design views_wrapper} message]} {
    result model_link 0 $message
    exit 1
}

# The model's delay arcs carry no variation and its checks do, so the wrapper takes the block's derates on
# cell and net delays, as a top would. Clocks are propagated, as at a top after its tree.
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_load 5 [all_outputs]
dict for {key value} $flat_times {
    lassign $key name clock
    if {$clock ne "none" && [dict get $flat_ports $name] eq "input"} {
        set_input_delay 0 -clock [lindex $clock 0] {*}[expr {[lindex $clock 1] eq "v" ? "-clock_fall" : ""}] -add_delay [get_ports $name]
    }
}

# PORT TIMES
# The model may be pessimistic, since it merges paths and transitions into one arc, but never optimistic:
# a later required time at an input, an earlier one for hold, or an output arrival outside the flat range.
# Inputs bounded only by a maximum delay (the resets) have no clocked check in the flat timing and are left
# out, because the model states them as a check against clk.
set model_times {}
foreach port [get_ports *] {
    foreach line [port_times $port] {
        dict set model_times [lrange $line 0 3] [lindex $line 4]
    }
}
set optimism_limit 1.0
set pessimism_limit 30.0 ;# the setup uncertainty
set compared 0
set most_optimistic {0.0 {}}
set most_pessimistic {0.0 {}}
set off {}
set channel [open $::env(CHECK_DIR)/views_compare_[string tolower $corner].tsv w]
dict for {key value} $flat_times {
    lassign $key name clock transition side
    if {$clock eq "none"} {
        continue
    }
    if {![dict exists $model_times $key]} {
        lappend off "$key missing"
        continue
    }
    incr compared
    set model [dict get $model_times $key]
    set later_is_optimistic [expr {[dict get $flat_ports $name] eq "input" ? $side eq "max" : $side eq "min"}]
    set optimism [expr {$later_is_optimistic ? $model - $value : $value - $model}]
    puts $channel [join [concat $key $value $model [format %.2f $optimism]] \t]
    if {$optimism > [lindex $most_optimistic 0]} {
        set most_optimistic [list $optimism $key]
    }
    if {-$optimism > [lindex $most_pessimistic 0]} {
        set most_pessimistic [list [expr {-$optimism}] $key]
    }
    if {$optimism > $optimism_limit || -$optimism > $pessimism_limit} {
        lappend off "$key [format %+.2f $optimism]"
    }
}
close $channel
result model_timing [expr {$compared > 0 && ![llength $off]}] \
    "$compared port times against flat timing: optimistic by at most [format %.2f [lindex $most_optimistic 0]] ps (limit $optimism_limit) at [lindex $most_optimistic 1], pessimistic by at most [format %.2f [lindex $most_pessimistic 0]] ps (limit $pessimism_limit) at [lindex $most_pessimistic 1]; [llength $off] off [lrange $off 0 2]"

exit [expr {$failures > 0}]
