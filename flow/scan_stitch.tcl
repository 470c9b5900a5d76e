source flow/setup.tcl
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# Traced from the clock pin back through buffers, inverters and clock gates to the port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc source_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data cone, a few gates deep, holds a register of the other clock or an asynchronous reset
# port. A chain must not end on one, since its scan output would then come from a metastable stage.
proc first_stage {inst clock} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] rst_n] >= 0
                || [lsearch -exact [lmap port [$net getBTerms] {$port getName}] hresetn] >= 0} {
                return 1
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set driver_inst [$driver getInst]
            if {[[$driver_inst getMaster] isSequential]} {
                set clock_pin [$driver_inst findITerm CLK]
                if {$clock_pin ne "NULL" && [source_port [$clock_pin getNet]] ne $clock} {
                    return 1
                }
                continue
            }
            foreach iterm [$driver_inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from '$clock', not from clk or hclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y [string match SDFL* [[$inst getMaster] getName]] \
                                   [first_stage $inst $clock]]
}

# ORDER BY LOCATION
# A serpentine over bands 10 um high, cut into chains of equal length, keeps each chain in one area.
proc serpentine {entries} {
    set band [ord::microns_to_dbu 10.0]
    set keyed [lmap entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        list [expr {$row * 10000000 + ($row % 2 ? -$x : $x)}] $entry
    }]
    lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}
}

proc cut {entries count} {
    set total [llength $entries]
    set chains {}
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set end [expr {($i + 1) * $total / $count}]
        lappend chains [lrange $entries $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# Falling-edge flops go first and synchronizer first stages are moved off the end.
proc arrange {chain} {
    set falling [lsearch -all -inline -index 3 $chain 1]
    set rising [lsearch -all -inline -index 3 $chain 0]
    set chain [concat $falling $rising]
    while {[llength $chain] > 1 && [lindex $chain end 4]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if {[lindex $chain end 4]} {
        error "chain of [llength $chain] ends on a synchronizer's first stage"
    }
    return $chain
}

set chains [concat [cut [serpentine [dict get $flops clk]] 15] [list [serpentine [dict get $flops hclk]]]]

# STITCHING
# Scan flops have only QN, so each stage passes on its neighbour's inverse.
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

set report [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach chain $chains index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set chain [arrange $chain]
    if {[llength $chain] > 1000} {
        error "scan chain $index holds [llength $chain] flops"
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach entry $chain {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low in the RTL; its tie cell goes and the port joins the last stage.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    puts $report [format "%2d %-4s %4d %s %s" $index [expr {$index < 15 ? "clk" : "hclk"}] [llength $chain] \
                      [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report

save_stage 8_stitch
write_verilog $::env(STAGE_DIR)/8_stitch.v
