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

# A damaged copy replaces one of these views.
set lef $views/cli_rsrp.lef
set top_sdc $views/cli_rsrp_top.sdc
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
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
# Cells other than fill, decap and taps, the die's corners, and each pin's direction, use and shapes, from the
# routed DEF. A shape is its layer and its corners in the abstract's units, placed and turned as its port is.
proc place_shape {layer x1 y1 x2 y2 x y orient scale} {
    switch $orient {
        N  { set corners [list $x1 $y1 $x2 $y2] }
        S  { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
        W  { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
        E  { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
        FN { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
        FS { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
        FW { set corners [list $y1 $x1 $y2 $x2] }
        FE { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]] }
    }
    lassign $corners a b c d
    set shape [list $layer]
    foreach value [list [expr {min($a, $c) + $x}] [expr {min($b, $d) + $y}] [expr {max($a, $c) + $x}] [expr {max($b, $d) + $y}]] {
        lappend shape [expr {round($value * $scale)}]
    }
    return $shape
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set logic_cells 0
set def_pins {}
set def_uses {}
set def_shapes {}
set die {}
set def_units 1000
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
        set die [regexp -all -inline {[-\d]+} $points]
    } elseif {[regexp {^COMPONENTS \d+} $line]} {
        while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
            if {[regexp {^\s*- \S+ (\S+)} $line -> master] && ![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
                incr logic_cells
            }
        }
    } elseif {[regexp {^PINS \d+} $line]} {
        set statement ""
        while {[gets $channel line] >= 0 && ![string match "END PINS*" $line]} {
            append statement " " [string trim $line]
            if {![string match "*;" $statement]} {
                continue
            }
            if {[regexp {^\s*- (\S+) .*\+ DIRECTION (\w+)} $statement -> pin direction]} {
                set pin [string map {\\ {}} $pin]
                dict set def_pins $pin [string tolower $direction]
                regexp {\+ USE (\w+)} $statement -> use
                dict set def_uses $pin $use
                set shapes {}
                set pin_ports [split [string map {"+ PORT" \x01} $statement] \x01]
                if {[llength $pin_ports] > 1} {
                    set pin_ports [lrange $pin_ports 1 end]
                }
                foreach port $pin_ports {
                    regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $port -> x y orient
                    foreach {match layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
                        lappend shapes [place_shape $layer $x1 $y1 $x2 $y2 \
                            [expr {$x - [lindex $die 0]}] [expr {$y - [lindex $die 1]}] $orient [expr {$dbu / double($def_units)}]]
                    }
                }
                dict set def_shapes $pin [lsort $shapes]
            }
            set statement ""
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

# ABSTRACT PINS
read_lef $lef
set master [[ord::get_db] findMaster cli_rsrp]
set lef_pins {}
set lef_uses {}
set lef_shapes {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    dict set lef_pins $pin [string tolower [$mterm getIoType]]
    dict set lef_uses $pin [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_shapes $pin [lsort $shapes]
}
set missing [lmap pin [dict keys $def_pins] { if {[dict exists $lef_pins $pin]} continue; set pin }]
set extra [lmap pin [dict keys $lef_pins] { if {[dict exists $def_pins $pin]} continue; set pin }]
set turned [lmap pin [dict keys $signal_pins] {
    if {![dict exists $lef_pins $pin] || [dict get $lef_pins $pin] eq [dict get $signal_pins $pin]} continue
    set pin
}]
result abstract_pins [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "[dict size $lef_pins] pins against [dict size $def_pins] in the DEF; missing [llength $missing] [lrange $missing 0 2], extra [llength $extra] [lrange $extra 0 2], direction [llength $turned] [lrange $turned 0 2]"

# Every signal pin has the layers and rectangles of the routed DEF.
set moved {}
set shape_count 0
foreach pin [dict keys $signal_pins] {
    if {![dict exists $lef_shapes $pin]} {
        continue
    }
    incr shape_count [llength [dict get $def_shapes $pin]]
    if {[dict get $lef_shapes $pin] ne [dict get $def_shapes $pin]} {
        lappend moved $pin
    }
}
set first [lindex $moved 0]
result abstract_shapes [expr {$shape_count > 0 && ![llength $moved]}] \
    "$shape_count shapes of [dict size $signal_pins] signal pins against the DEF; [llength $moved] moved or reshaped [lrange $moved 0 2][expr {[llength $moved] ? ", $first at [dict get $lef_shapes $first] against [dict get $def_shapes $first]" : ""}]"

# The straps of VDD and VSS stay the block's supply pins, with the DEF's shapes and use.
set supply {}
foreach pin {VDD VSS} {
    set use [expr {[dict exists $def_uses $pin] ? [dict get $def_uses $pin] : "none"}]
    if {![dict exists $lef_pins $pin]} {
        lappend supply "$pin missing"
    } elseif {[dict get $lef_uses $pin] ne $use} {
        lappend supply "$pin use [dict get $lef_uses $pin] against $use"
    } elseif {[dict get $lef_shapes $pin] ne [dict get $def_shapes $pin]} {
        lappend supply "$pin [llength [dict get $lef_shapes $pin]] shapes against [llength [dict get $def_shapes $pin]] in the DEF"
    }
}
set straps [lmap pin {VDD VSS} { expr {[dict exists $lef_shapes $pin] ? [llength [dict get $lef_shapes $pin]] : 0} }]
result abstract_supply [expr {![llength $supply]}] \
    "VDD and VSS with [join $straps { and }] shapes on [lsort -unique [lmap shape [concat {*}[dict values [dict filter $lef_shapes key VDD VSS]]] { lindex $shape 0 }]]; [llength $supply] faults [join $supply {, }]"

# ABSTRACT OUTLINE
set xs [lmap {x y} $die { set x }]
set ys [lmap {x y} $die { set y }]
set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($def_units)}]
set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($def_units)}]
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
result abstract_size [expr {abs([lindex $size 0] - $width) < 0.001 && abs([lindex $size 1] - $height) < 0.001}] \
    "SIZE [join $size { by }] against the die's bounding box of $width by $height um"

# The L survives only if the notch, the corner of the bounding box outside the die, is free of obstructions
# on every layer, and each metal layer is obstructed over the whole L.
set right [expr {round(([tcl::mathfunc::max {*}$xs] - [lindex $die 0]) * $dbu / double($def_units))}]
set top [expr {round(([tcl::mathfunc::max {*}$ys] - [lindex $die 1]) * $dbu / double($def_units))}]
set notch_x [expr {round(([tcl::mathfunc::min {*}[lmap x $xs { if {$x == [lindex $die 0] || $x == [tcl::mathfunc::max {*}$xs]} continue; set x }]] - [lindex $die 0]) * $dbu / double($def_units))}]
set notch_y [expr {round(([tcl::mathfunc::min {*}[lmap y $ys { if {$y == [lindex $die 1] || $y == [tcl::mathfunc::max {*}$ys]} continue; set y }]] - [lindex $die 1]) * $dbu / double($def_units))}]
set blocked {}
set obstructions {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    dict lappend obstructions $layer [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    if {[$obstruction xMax] > $notch_x && [$obstruction yMax] > $notch_y} {
        dict set blocked $layer [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
}
result abstract_notch [expr {[dict size $obstructions] > 0 && ![dict size $blocked]}] \
    "obstructions on [dict size $obstructions] layers, [dict size $blocked] reaching into the notch above ([expr {$notch_x / double($dbu)}], [expr {$notch_y / double($dbu)}])[expr {[dict size $blocked] ? ": [join [dict keys $blocked] {, }]" : ""}]"

# Every pin shape keeps clear of the obstructions on its layer, or the top's router finds no access point.
set covered_pins {}
foreach {pin shapes} $lef_shapes {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {![dict exists $obstructions $layer]} {
            continue
        }
        foreach box [dict get $obstructions $layer] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                dict set covered_pins $pin 1
                break
            }
        }
    }
}
result abstract_access [expr {![dict size $covered_pins]}] \
    "[dict size $covered_pins] of [dict size $lef_shapes] pins under an obstruction on their layer [lrange [dict keys $covered_pins] 0 2]"

# Coverage on a grid cut at every rectangle's edge: each cell inside the L lies in an obstruction or near a
# pin on the layer or the layer below, within 1 um, the widest spacing rule of M1 to M9.
set open_layers {}
set clearance [expr {1 * $dbu}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} below {{} M1 M2 M3 M4 M5 M6 M7 M8} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set keepouts {}
    foreach shape [concat {*}[dict values $lef_shapes]] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer || $shape_layer eq $below} {
            lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
    set cuts_x [lsort -integer -unique [concat 0 $notch_x $right [lmap box $boxes { lindex $box 0 }] [lmap box $boxes { lindex $box 2 }]]]
    set cuts_y [lsort -integer -unique [concat 0 $notch_y $top [lmap box $boxes { lindex $box 1 }] [lmap box $boxes { lindex $box 3 }]]]
    set covered 1
    foreach x0 [lrange $cuts_x 0 end-1] x1 [lrange $cuts_x 1 end] {
        foreach y0 [lrange $cuts_y 0 end-1] y1 [lrange $cuts_y 1 end] {
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            if {$x < 0 || $y < 0 || $x > $right || $y > $top || ($x > $notch_x && $y > $notch_y)} {
                continue
            }
            set inside 0
            foreach box [concat $boxes $keepouts] {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                set covered 0
                break
            }
        }
        if {!$covered} {
            break
        }
    }
    if {!$covered} {
        lappend open_layers $layer
    }
}
set counts [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0} }]
result abstract_cover [expr {![llength $open_layers]}] \
    "M1 to M9 obstructed over the L but near the pins, in [join $counts {, }] rectangles; [llength $open_layers] layers open [join $open_layers {, }]"

# TIMING MODEL
# Pins are counted in the file, since the reader groups bit pins into buses and fills a gap in a bus.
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

# The wrapper is the top: its own clocks, propagated as after its tree, and the constraints shipped with the
# views, which derate the model's delay arcs and bound the resets.
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
read_sdc $top_sdc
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
# The resets have no clock: their required times come from the delay bound, in the flat timing as in the
# wrapper.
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
set resets {}
set channel [open $::env(CHECK_DIR)/views_compare_[string tolower $corner].tsv w]
dict for {key value} $flat_times {
    lassign $key name clock transition side
    if {![dict exists $model_times $key]} {
        lappend off "$key missing"
        continue
    }
    incr compared
    set model [dict get $model_times $key]
    set later_is_optimistic [expr {[dict get $flat_ports $name] eq "input" ? $side eq "max" : $side eq "min"}]
    set optimism [expr {$later_is_optimistic ? $model - $value : $value - $model}]
    puts $channel [join [concat $key $value $model [format %.2f $optimism]] \t]
    if {$clock eq "none"} {
        lappend resets "$name $transition $value/$model"
    }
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
puts "NOTE reset_bounds: required times at the reset ports, flat/model (ps): [join $resets {, }]"
result model_timing [expr {$compared > 0 && [llength $resets] > 0 && ![llength $off]}] \
    "$compared port times against flat timing, [llength $resets] of them reset bounds: optimistic by at most [format %.2f [lindex $most_optimistic 0]] ps (limit $optimism_limit) at [lindex $most_optimistic 1], pessimistic by at most [format %.2f [lindex $most_pessimistic 0]] ps (limit $pessimism_limit) at [lindex $most_pessimistic 1]; [llength $off] off [lrange $off 0 2]"

exit [expr {$failures > 0}]
