source eco/libraries.tcl

# RELEASED LAYOUT
# The routed DEF of release 1.2, whose SHA-256 make has compared with the release record before this runs.
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ARRIVALS
# The tree is kept, so each spare flop's clock arrival at SS is that of the released layout, on its extracted
# wires. The port registers among the new flops are picked by it.
set clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)
read_sdc constraints/func.sdc
read_spef $::env(START_SPEF)

# Midway between the early and the late arrival of the rising edge.
proc clock_arrival {inst} {
    set pin [get_pins [$inst getName]/CLK]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# SPARES ON OFFER
set spares [dict create]
set channel [open $::env(SPARE_LIST)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match name\t* $line]} {
        continue
    }
    lassign [split $line \t] name kind cell x y orient cluster clock
    dict set spares $name [list $kind $cell $cluster $x $y]
}
close $channel
set used {}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no cell $name"
    }
    return $found
}

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} {
        error "no net $name"
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Mean place of the cells on the given nets, their drivers and loads alike.
proc near {args} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach name $args {
        foreach iterm [[net $name] getITerms] {
            lassign [center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The free spare of a kind in a cluster nearest a place, recorded as used for a function.
proc take {kind cluster place function} {
    lassign $place x y
    set best ""
    set best_distance 1e9
    dict for {name entry} $::spares {
        lassign $entry spare_kind cell spare_cluster spare_x spare_y
        if {$spare_kind ne $kind || $spare_cluster ne $cluster || [dict exists $::taken $name]} {
            continue
        }
        lassign [center [inst $name]] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free $kind spare left in $cluster"
    }
    dict set ::taken $best $function
    lappend ::used [list $best $function]
    return [inst $best]
}
set taken [dict create]

# Nets whose pins the change touches, and the nets it adds.
set changed [dict create]

proc mark {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] 1
    }
}

proc attach {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    mark [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set target [$::block findNet $net_name]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $::block $net_name]
    }
    $iterm connect $target
    mark $target
}

proc output_net {inst pin} {
    [[$inst findITerm $pin] getNet] getName
}

# The free spare flop of a clock in a cluster whose clock arrives nearest the mean of that clock's registers,
# for a register that faces a port and is held to the port-register skew bound.
proc take_port_flop {kind cluster clock function} {
    set mean [mean_clock_arrival $clock]
    set best ""
    set best_gap 1e9
    dict for {name entry} $::spares {
        lassign $entry spare_kind cell spare_cluster
        if {$spare_kind ne $kind || $spare_cluster ne $cluster || [dict exists $::taken $name]} {
            continue
        }
        set gap [expr {abs([clock_arrival [inst $name]] - $mean)}]
        if {$gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no free $kind spare left in $cluster"
    }
    puts [format "port register %s: %s, clock %.1f ps from the mean of %s" $function $best $best_gap $clock]
    dict set ::taken $best $function
    lappend ::used [list $best $function]
    return [inst $best]
}

# NETS OF THE RELEASED NETLIST
# Ports and registers are found by name. The few decodes and reset branches that the change reads have the
# synthesized names of release 1.2, whose netlist the hash check holds fixed: each is checked here for the
# cell that drives it, and the equivalence proofs check what it computes.
proc port_input_net {port} {
    foreach iterm [[net $port] getITerms] {
        return [[[$iterm getInst] findITerm Y] getNet]
    }
    error "port $port drives no buffer"
}

proc register_output {name} {
    [[inst $name] findITerm QN] getNet
}

proc released_net {name master} {
    set found [net $name]
    foreach iterm [$found getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $master} {
            return $found
        }
    }
    error "net $name is not driven by $master as in release 1.2"
}

proc port_buffer {port} {
    foreach iterm [[net $port] getITerms] {
        return [$iterm getInst]
    }
    error "port $port has no buffer"
}

# HELD START AT THE INGRESS (clk)
# held_err = tone_valid & tone_first & !tone_ready & both sets busy, cleared by the compute reset. The spare
# flop has no reset, so the reset is one more term of its D. The registers give QN only.
set tone_valid [port_input_net tone_valid]
set tone_first [port_input_net tone_first]
set ready_n [register_output {u_tone_ingress.tone_ready$_SDFF_PP0_}]
set busy0_n [register_output {u_tone_ingress.set_busy[0]$_SDFF_PP0_}]
set busy1_n [register_output {u_tone_ingress.set_busy[1]$_SDFF_PP0_}]
set ingress_running [released_net net3452 BUFx8_ASAP7_75t_L]

set held_flop [take_port_flop flop_clk ingress0 clk u_tone_ingress.held_err]
set place [center $held_flop]
set offered_n [take nand2 ingress0 [near [$tone_valid getName] [$tone_first getName]] "held_err: not (tone_valid and tone_first)"]
attach $offered_n A [$tone_valid getName]
attach $offered_n B [$tone_first getName]
attach $offered_n Y eco_held_offered_n

set refused_n [take nand2 ingress0 [near [$ready_n getName]] "held_err: not (tone_ready low and running)"]
attach $refused_n A [$ready_n getName]
attach $refused_n B [$ingress_running getName]
attach $refused_n Y eco_held_refused_n

set sets_busy [take nor2 ingress0 [near [$busy0_n getName] [$busy1_n getName]] "held_err: both sets busy"]
attach $sets_busy A [$busy0_n getName]
attach $sets_busy B [$busy1_n getName]
attach $sets_busy Y eco_held_sets_busy

set refused [take nor2 ingress0 $place "held_err: offered and refused"]
attach $refused A eco_held_offered_n
attach $refused B eco_held_refused_n
attach $refused Y eco_held_refused

# An AO22 with its second pair left on the tie cell serves as the AND of the two terms.
set held_d [take ao22 ingress0 $place "held_err: next state"]
attach $held_d A1 eco_held_refused
attach $held_d A2 eco_held_sets_busy
attach $held_d Y eco_held_d
attach $held_flop D eco_held_d
attach $held_flop QN eco_held_n

# EVENT TO THE BUS STRIP
# From the ingress to the error flags is about 170 um, past the 27 fF that an x1 output drives within the
# 320 ps transition limit at SS. A BUFx2 at the ingress and one in the hub cluster halfway carry it.
set ingress_driver [take buf ingress0 $place "held_err: drive to the hub"]
attach $ingress_driver A eco_held_n
attach $ingress_driver Y eco_held_n_hub
set hub_repeater [take buf hub0 [center [inst spare_hub0_tielo_0]] "held_err: repeater to the bus strip"]
attach $hub_repeater A eco_held_n_hub
attach $hub_repeater Y eco_held_n_bus

# STICKY FLAG (clk)
# error_flags[5] = running & (held_err | error_flags[5] & !(clear_valid & clear_bits[5])), as bits 0 to 4.
set flags_running [released_net net4316 BUFx6f_ASAP7_75t_L]
set clear_idle [released_net _018105_ OR3x1_ASAP7_75t_L]
set flag_flop [take flop_clk bus0 [near [$clear_idle getName]] u_config_regs.error_flags[5]]
set place [center $flag_flop]

set held_event [take inv bus0 $place "error_flags\[5\]: held_err"]
attach $held_event A eco_held_n_bus
attach $held_event Y eco_held_event

# HELD CLEAR BIT (hclk)
# held_data[5] = load ? hwdata[5] : held_data[5], on the load terms of bits 0 to 4. No reset, as in the RTL.
set load [released_net _030862_ AND5x1_ASAP7_75t_L]
set keep [released_net _030863_ INVx1_ASAP7_75t_L]
set write_data [port_input_net {ahb_hwdata[5]}]
set clear_flop [take_port_flop flop_hclk bus0 hclk u_config_regs.u_clear_handshake.held_data[5]]
set clear_place [center $clear_flop]
set clear_bit [take inv bus0 $clear_place "held_data\[5\]: held value"]
attach $clear_flop QN eco_clear_bit_n
attach $clear_bit A eco_clear_bit_n
attach $clear_bit Y eco_clear_bit
set clear_d [take ao22 bus0 $clear_place "held_data\[5\]: next state"]
attach $clear_d A1 [$keep getName]
attach $clear_d A2 eco_clear_bit
attach $clear_d B1 [$load getName]
# The port's input buffer alone reaches D within a picosecond of the hold bound at FF, where bits 0 to 4
# have two hold buffers, so a spare buffer delays it.
set write_delay [take buf bus0 $clear_place "held_data\[5\]: hold delay of hwdata\[5\]"]
attach $write_delay A [$write_data getName]
attach $write_delay Y eco_clear_write_data
attach $clear_d B2 eco_clear_write_data
attach $clear_d Y eco_clear_bit_d
attach $clear_flop D eco_clear_bit_d

set clearing [take nor2 bus0 $place "error_flags\[5\]: clear_valid and clear_bits\[5\]"]
attach $clearing A eco_clear_bit_n
attach $clearing B [$clear_idle getName]
attach $clearing Y eco_flag_clearing
set kept [take nor2 bus0 $place "error_flags\[5\]: kept"]
attach $flag_flop QN eco_flag_n
attach $kept A eco_flag_n
attach $kept B eco_flag_clearing
attach $kept Y eco_flag_kept
set flag_d [take ao22 bus0 $place "error_flags\[5\]: next state"]
attach $flag_d A1 [$flags_running getName]
attach $flag_d A2 eco_held_event
attach $flag_d B1 [$flags_running getName]
attach $flag_d B2 eco_flag_kept
attach $flag_d Y eco_flag_d
attach $flag_flop D eco_flag_d

# STATUS SYNCHRONIZER (hclk)
# Two stages, like u_status_sync. The last is a port register, as it reaches ahb_hrdata[5].
set seen_flop [take_port_flop flop_hclk bus0 hclk u_config_regs.u_held_sync.q]
set meta_flop [take flop_hclk bus0 $place u_config_regs.u_held_sync.meta]
set flag_value [take inv bus0 [center $meta_flop] "u_held_sync.meta: D"]
attach $flag_value A eco_flag_n
attach $flag_value Y eco_flag
attach $meta_flop D eco_flag
attach $meta_flop QN eco_sync_meta_n
set meta_value [take inv bus0 [center $seen_flop] "u_held_sync.q: D"]
attach $meta_value A eco_sync_meta_n
attach $meta_value Y eco_sync_meta
attach $seen_flop D eco_sync_meta
attach $seen_flop QN eco_sync_seen_n

# READ DATA
# ERRORS (0x00C) bit 5 joins ahead of the port buffer of ahb_hrdata[5]: rdata = !mux | errors & seen, where
# mux is the AND that the inverter ahead of the buffer reads. That inverter is left without a load.
set errors_n [released_net _036180_ OR2x2_ASAP7_75t_L]
set buffer5 [port_buffer {ahb_hrdata[5]}]
foreach iterm [[[$buffer5 findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set inverter5 [$iterm getInst]
    }
}
set mux5 [[$inverter5 findITerm A] getNet]
set read5 [take oai22 bus0 [center $buffer5] "ahb_hrdata\[5\]: ERRORS\[5\] read"]
attach $read5 A1 [$mux5 getName]
attach $read5 A2 [$mux5 getName]
attach $read5 B1 [$errors_n getName]
attach $read5 B2 eco_sync_seen_n
attach $read5 Y eco_rdata5
attach $buffer5 A eco_rdata5

# ID[31:24] = 0x02
# Bit 24 was NAND(mux, !id) and becomes the inverse of its mux alone, through a spare inverter. Tying the NAND's
# ID input high would do the same, but the timing model then takes the NAND's arc without its held input and
# reads the port's earliest output 1.2 ps before flat timing at SS. Bit 25 was the inverter of its mux and
# becomes NAND(mux, !id), on the address decode that bits 1, 2, 8, 10 and 24 share. The two old gates are left
# without a load.
set id_n [released_net _046978_ OR3x1_ASAP7_75t_L]
foreach bit {24 25} {
    set buffer [port_buffer "ahb_hrdata\[$bit\]"]
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set read_gate($bit) [$iterm getInst]
        }
    }
    set read_buffer($bit) $buffer
}
set read24 [take inv bus0 [center $read_buffer(24)] "ahb_hrdata\[24\]: ID bit 24 off"]
attach $read24 A [[[$read_gate(24) findITerm A] getNet] getName]
attach $read24 Y eco_rdata24
attach $read_buffer(24) A eco_rdata24
set read25 [take nand2 bus0 [center $read_buffer(25)] "ahb_hrdata\[25\]: ID bit 25 on"]
attach $read25 A [[[$read_gate(25) findITerm A] getNet] getName]
attach $read25 B [$id_n getName]
attach $read25 Y eco_rdata25
attach $read_buffer(25) A eco_rdata25

# SCAN
# Each new flop joins a chain of its own clock right after the nearest chain flop on the same clock leaf: it
# takes that flop's QN at SI and hands its own QN to the successor's SI, and shares its scan enable branch.
proc chain_of {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set step 0} {$step < 5000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    error "no scan input found behind [$flop getName]"
}

# The load of a flop's QN that carries its chain on: the next flop's SI, or the first of the hold buffers that
# lead to it.
proc chain_hop {net} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {[[$load getMTerm] getName] eq "SI"} {
            return $load
        }
        set hop $load
        for {set step 0} {$step < 20} {incr step} {
            set inst [$hop getInst]
            if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
                break
            }
            set next ""
            foreach further [[[$inst findITerm Y] getNet] getITerms] {
                if {![$further isOutputSignal]} {
                    set next $further
                }
            }
            if {$next eq ""} {
                break
            }
            if {[[$next getMTerm] getName] eq "SI"} {
                return $load
            }
            set hop $next
        }
    }
    return ""
}

set stitched {}
proc stitch {flop} {
    set leaf [[$flop findITerm CLK] getNet]
    lassign [center $flop] x y
    set best ""
    set best_distance 1e9
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {[$other findITerm SI] eq "NULL" || [$other getName] eq [$flop getName]} {
            continue
        }
        if {[string match spare_* [$other getName]] && [lsearch -index 0 $::stitched [$other getName]] < 0} {
            continue
        }
        set successor [chain_hop [[$other findITerm QN] getNet]]
        if {$successor eq ""} {
            continue
        }
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_successor $successor
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no chain flop on the clock leaf of [$flop getName]"
    }
    set chain [chain_of $best]
    set successor_inst [$best_successor getInst]
    attach $flop SI [[[$best findITerm QN] getNet] getName]
    attach $flop SE [[[$best findITerm SE] getNet] getName]
    attach $successor_inst [[$best_successor getMTerm] getName] [[[$flop findITerm QN] getNet] getName]
    lappend ::stitched [list [$flop getName] $chain [$best getName]]
    puts [format "scan: %s in chain %d after %s (%.1f um), before %s" [$flop getName] $chain [$best getName] \
              $best_distance [$successor_inst getName]]
}

foreach flop [list $held_flop $flag_flop $clear_flop $meta_flop $seen_flop] {
    stitch $flop
}

# LIST OF USED SPARES
# A used flop's chain and the chain flop ahead of it, as the stitched netlist has them.
proc ahead_of {flop} {
    set net [[$flop findITerm SI] getNet]
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[$inst findITerm SI] ne "NULL"} {
                    return [string map {\\ ""} [$inst getName]]
                }
                set net [[$inst findITerm A] getNet]
            }
        }
    }
}

set channel [open $::env(STAGE_DIR)/used_spares.tsv w]
puts $channel "name\tcell\tcluster\tfunction\tchain\tfollows"
foreach entry $used {
    lassign $entry name function
    lassign [dict get $spares $name] kind cell cluster
    set chain -
    set follows -
    if {[lsearch -index 0 $stitched $name] >= 0} {
        set chain [chain_of [inst $name]]
        set follows [ahead_of [inst $name]]
    }
    puts $channel [join [list $name $cell $cluster [string map {\\ ""} $function] $chain $follows] \t]
}
close $channel
set channel [open $::env(STAGE_DIR)/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "used [llength $used] spares, [dict size $changed] nets changed"

# NETLIST OF THE CHANGE
# Written before any routing, so that the netlist and the routed DEF agree by construction.
write_verilog $::env(STAGE_DIR)/patched.v

# HELD WIRING
# Every net that the change does not touch keeps its wires exactly: they become special wiring, which the
# router leaves alone and routes around, and the changed nets are routed from scratch. Only the changed
# nets' wiring is taken from this session into the final DEF.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $changed [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] via_x via_y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $via_x $via_y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held the wiring of $held nets"

# ROUTE THE CHANGED NETS
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_def $::env(STAGE_DIR)/changed_routing.def
