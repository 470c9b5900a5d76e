set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# CHANGED LAYOUT, ONE CORNER AND MODE A SESSION
# The changed netlist on the SPEF that OpenROAD extracts from the changed DEF as sign-off does, with the mode's
# constraints read after it, as sign-off reads them.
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
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set channel [open $::env(REPORT) w]

# USED SPARES
set spare_of [dict create]
set used_cells {}
set list [open $::env(USED_LIST)]
while {[gets $list line] >= 0} {
    if {[string match #* $line] || [string match name\t* $line]} {
        continue
    }
    lassign [split $line \t] name cell cluster function
    dict set spare_of $function $name
    lappend used_cells $name
}
close $list

# NETS OF THE USED SPARES
# Every net that a used spare drives or reads, with its load and its worst transition, against the kit's
# 320 ps transition limit.
proc net_capacitance {net} {
    with_output_to_variable text [list report_net -digits 2 [get_full_name $net]]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> value]
        && ![regexp {Total capacitance: *([0-9.]+)} $text -> value]} {
        error "no capacitance in the report on [get_full_name $net]"
    }
    return $value
}

puts $channel "net driver fanout cap_ff slew_ps"
set seen [dict create]
set worst_slew 0.0
foreach name $used_cells {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set slew 0.0
        foreach other [get_pins -of_objects $net] {
            set slew [expr {max($slew, [get_property $other slew_max])}]
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
        puts $channel [format "%s %s %d %.1f %.1f" [get_full_name $net] [get_full_name $driver] \
                           [llength [get_pins -of_objects $net -filter "direction == input"]] \
                           [net_capacitance $net] $slew]
    }
}
puts $channel [format "%s %s worst transition on the nets of used spares %.1f ps of 320" $corner $mode $worst_slew]

# PATHS OF THE CHANGE
# Worst setup and hold slack into and out of each used flop, and to the read data ports.
proc slack_line {label args} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side {*}$args]
        if {![llength $paths]} {
            lappend result "$side none"
            continue
        }
        lappend result [format "%s %.1f" $side [get_property [lindex $paths 0] slack]]
    }
    format "%s %s path %s: %s" $::corner $::mode $label [join $result ", "]
}

proc spare {function} {
    get_cells [dict get $::spare_of $function]
}
set held [spare u_tone_ingress.held_err]
set flag [spare {u_config_regs.error_flags[5]}]
set clear [spare {u_config_regs.u_clear_handshake.held_data[5]}]
set meta [spare u_config_regs.u_held_sync.meta]
set seen_flop [spare u_config_regs.u_held_sync.q]
puts $channel [slack_line "tone ports to held_err" -from [get_ports {tone_valid tone_first}] -to [get_pins [get_full_name $held]/D]]
puts $channel [slack_line "into held_err" -to [get_pins [get_full_name $held]/D]]
puts $channel [slack_line "held_err to error_flags\[5\]" -from $held -to [get_pins [get_full_name $flag]/D]]
puts $channel [slack_line "clear bit to error_flags\[5\]" -from $clear -to [get_pins [get_full_name $flag]/D]]
puts $channel [slack_line "into error_flags\[5\]" -to [get_pins [get_full_name $flag]/D]]
puts $channel [slack_line "hwdata\[5\] to the clear bit" -from [get_ports {ahb_hwdata[5]}] -to [get_pins [get_full_name $clear]/D]]
puts $channel [slack_line "into the clear bit" -to [get_pins [get_full_name $clear]/D]]
puts $channel [slack_line "error_flags\[5\] to the first stage" -from $flag -to [get_pins [get_full_name $meta]/D]]
puts $channel [slack_line "first to last stage" -from $meta -to [get_pins [get_full_name $seen_flop]/D]]
puts $channel [slack_line "last stage to ahb_hrdata\[5\]" -from $seen_flop -to [get_ports {ahb_hrdata[5]}]]
foreach bit {5 24 25} {
    puts $channel [slack_line "to ahb_hrdata\[$bit\]" -to [get_ports "ahb_hrdata\[$bit\]"]]
}
if {$mode eq "shift"} {
    foreach cell [list $held $flag $clear $meta $seen_flop] {
        puts $channel [slack_line "scan into [get_full_name $cell]" -to [get_pins [get_full_name $cell]/SI]]
        puts $channel [slack_line "from [get_full_name $cell]" -from $cell]
    }
}
close $channel
