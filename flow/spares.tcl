source flow/setup.tcl
source flow/outline.tcl
source flow/region_boxes.tcl

# SPARE CELLS
# Clusters of unused cells for metal-only changes, placed where the data flow put each unit's registers at the
# first global placement. The stage runs after the chains are stitched, so that stitching never sees a spare
# flop, and before detailed placement, which legalizes the other cells around the fixed clusters. Every spare
# and tie cell is FIXED and dont_touch, with its tie nets, so that no later repair sizes, moves or removes
# them. The list of spares, written here as spares.tsv, is what a change and the spare check start from.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix spare_

# CONTENTS OF A CLUSTER
# The kinds that a late fix takes: scan flops of the kind both clocks' registers use (SDFHx1), inverters and
# a buffer, two-input NAND, NOR, XOR and XNOR, and AOI22, AO22 and OAI22 (an AO22 with an inverter stands for
# the multiplexer that the LVT library lacks). All LVT, in the small drives that short patch wires suit. The
# flops of a cluster are shared between clk and hclk as the cluster's registers are.
set flop_count 4
set gate_kinds {
    inv   INVx1_ASAP7_75t_L   4
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 5
    nor2  NOR2x1_ASAP7_75t_L  5
    aoi22 AOI22x1_ASAP7_75t_L 3
    ao22  AO22x1_ASAP7_75t_L  3
    oai22 OAI22x1_ASAP7_75t_L 2
    xor2  XOR2x1_ASAP7_75t_L  2
    xnor2 XNOR2x1_ASAP7_75t_L 2
}
set flop_master SDFHx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
# Inputs a tie-low cell holds; every cluster also keeps one tie-high cell whose output is free for a change
# that needs a constant one.
set tie_fanout 20
# Rows a cluster spans.
set cluster_rows 4

# CLUSTERS BY UNIT
# Name, the units whose registers place it, how many clusters they get, and how their registers are split:
# 'bisect' halves the registers across their longer extent until there is one part a cluster, 'channels'
# gives each residual SRAM pair's shared pin channel a cluster at the mean of the residual buffer's registers
# in it. Weighted by where fixes land and where patch wires would run far: the lanes' wide array gets four,
# regenerate-subtract, the bus strip and the peak unit three each, and each of the four pin channels one, since
# a row is 42 um tall and its channels are the only rows among its SRAMs.
set cluster_plan {
    lanes    {u_lane_array}                                              4 bisect
    regen    {u_regen_subtract}                                          3 bisect
    bus      {u_ahb_slave u_config_regs u_compute_reset u_fabric_reset}  3 bisect
    peak     {u_peak_rsrp}                                               3 bisect
    residual {u_residual_buffer}                                         4 channels
    seq      {u_engine_seq}                                              1 bisect
    hub      {u_seq_gen u_despread}                                      1 bisect
    fifo     {u_report_fifo}                                             1 bisect
    profile  {u_profile_store}                                           1 bisect
    ingress  {u_tone_ingress}                                            1 bisect
}

# CLOCK OF A REGISTER
# Traced from its clock pin back through buffers, inverters and clock gates to the port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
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

# REGISTERS OF EACH UNIT
set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || ![regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_pin $iterm
        }
    }
    set clock [expr {$clock_pin eq "" ? "" : [clock_port [$clock_pin getNet]]}]
    lassign [$inst getLocation] x y
    dict lappend members $unit [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}

proc bisect {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [bisect [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Residual registers in each pair's pin channel, with the channel's box; an anchor outside the box is drawn
# into it.
set pin_channels [concat [pair_channels $set0_row] [pair_channels $set1_row]]
proc by_channels {points} {
    set parts {}
    foreach box $::pin_channels {
        lassign $box x0 y0 x1 y1
        lappend parts [lmap point $points {
            lassign $point x y
            expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 ? $point : [continue]}
        }]
    }
    return $parts
}

set clusters {}
foreach {name units count mode} $cluster_plan {
    set points {}
    foreach unit $units {
        if {[dict exists $members $unit]} {
            lappend points {*}[dict get $members $unit]
        }
    }
    if {[llength $points] < 2 * $count} {
        error "cluster $name: [llength $points] registers in [join $units {, }]"
    }
    set parts [expr {$mode eq "channels" ? [by_channels $points] : [bisect $points $count]}]
    if {[llength $parts] != $count} {
        error "cluster $name: [llength $parts] parts for $count clusters"
    }
    set index 0
    foreach part $parts {
        if {[llength $part] < 2} {
            error "cluster $name$index: [llength $part] registers"
        }
        set xs [lmap point $part {lindex $point 0}]
        set ys [lmap point $part {lindex $point 1}]
        set hclk [llength [lsearch -all -index 2 $part hclk]]
        set share [expr {double($hclk) / [llength $part]}]
        set hclk_flops [expr {round($flop_count * $share)}]
        if {$share >= 0.05 && $hclk_flops == 0} {
            set hclk_flops 1
        } elseif {$share <= 0.95 && $hclk_flops == $flop_count} {
            set hclk_flops [expr {$flop_count - 1}]
        }
        lappend clusters [list $name$index [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                              [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $hclk_flops [llength $part] $share]
        incr index
    }
}

# REACH
# The anchors follow the registers, but a unit's gates spread wider than its registers: on one layout a group of
# gates at the west edge below the profile SRAM stood 47 um from every spare. Every placed logic cell is measured
# against the anchors, between centres along the axes, and while one stands beyond the goal the nearest anchor
# is pulled toward it until it is within. The goal leaves 7 um of the 45 um bound for the cluster's own extent,
# legalization and the cells that later repairs add. Cells that global placement left in the notch, such as its
# repair buffers, are not measured, since legalization moves them into the L.
set reach_goal 38.0
set logic_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / (2.0 * $dbu)}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / (2.0 * $dbu)}]
    if {$x > $notch_x && $y > $notch_y} {
        continue
    }
    lappend logic_points [list $x $y]
}

proc farthest_cell {points clusters} {
    set worst 0.0
    set far {}
    set nearest -1
    foreach point $points {
        lassign $point x y
        set best 1e9
        set best_index -1
        set index 0
        foreach cluster $clusters {
            set distance [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}]
            if {$distance < $best} {
                set best $distance
                set best_index $index
            }
            incr index
        }
        if {$best > $worst} {
            set worst $best
            set far $point
            set nearest $best_index
        }
    }
    return [list $worst $far $nearest]
}

for {set round 0} {$round < 40} {incr round} {
    lassign [farthest_cell $logic_points $clusters] worst far nearest
    if {$worst <= $reach_goal} {
        break
    }
    lassign [lindex $clusters $nearest] name anchor_x anchor_y
    lassign $far x y
    set pull [expr {($worst - $reach_goal + 0.01) / $worst}]
    lset clusters $nearest 1 [expr {$anchor_x + ($x - $anchor_x) * $pull}]
    lset clusters $nearest 2 [expr {$anchor_y + ($y - $anchor_y) * $pull}]
    puts [format "spare reach: %s pulled from (%.2f, %.2f) to (%.2f, %.2f) um for a cell at (%.2f, %.2f), %.1f um away" \
              $name $anchor_x $anchor_y [lindex $clusters $nearest 1] [lindex $clusters $nearest 2] $x $y $worst]
}
if {$worst > $reach_goal} {
    error [format "spare reach: a cell at (%.2f, %.2f) stays %.1f um from every anchor" {*}$far $worst]
}
puts [format "spare reach: every one of %d logic cells within %.1f um of an anchor" [llength $logic_points] $worst]

# ROWS AND WHAT STANDS IN THEM
# Free row spans are taken by row, in database units. The SRAMs' halos, the fixed taps, the notch (which has no
# rows) and what the floorplan keeps clear are out: the 4 um between the two pairs of a row, which is all
# halo, and the column of the compute clock's trunk, 1.5 um either side of the clk pin, from the core's south
# edge to the notch's level, where the tree stage places the trunk's buffers. Each cluster's own span is added
# as it is placed.
set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set rows [dict create]
foreach row [$block getRows] {
    set bbox [$row getBBox]
    dict lappend rows [$bbox yMin] [list [$bbox xMin] [$bbox xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

set keep_outs {}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [to_dbu $region_halo]
        lappend keep_outs [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                               [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        lappend keep_outs [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
}
set trunk_x [[[$block findBTerm clk] getBBox] xMin]
lappend keep_outs [list [expr {$trunk_x - [to_dbu 1.5]}] [to_dbu $core_bottom] [expr {$trunk_x + [to_dbu 1.5]}] \
                       [to_dbu $core_notch_y]]

set blocked [dict create]
proc block_box {box} {
    lassign $box x0 y0 x1 y1
    foreach y $::row_ys {
        if {$y < $y1 && $y + $::row_height_dbu > $y0} {
            dict lappend ::blocked $y [list $x0 $x1]
        }
    }
}
foreach box $keep_outs {
    block_box $box
}

# Free spans of one row: its row pieces less what is blocked in it.
proc free_spans {y} {
    set spans [lmap piece [dict get $::rows $y] {lrange $piece 0 1}]
    if {[dict exists $::blocked $y]} {
        foreach cut [dict get $::blocked $y] {
            lassign $cut c0 c1
            set next {}
            foreach span $spans {
                lassign $span s0 s1
                if {$c1 <= $s0 || $c0 >= $s1} {
                    lappend next $span
                    continue
                }
                if {$c0 > $s0} {
                    lappend next [list $s0 $c0]
                }
                if {$c1 < $s1} {
                    lappend next [list $c1 $s1]
                }
            }
            set spans $next
        }
    }
    return $spans
}

proc intersect {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set lo [expr {max([lindex $a 0], [lindex $b 0])}]
            set hi [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$hi > $lo} {
                lappend result [list $lo $hi]
            }
        }
    }
    return $result
}

# The nearest place to an anchor where a block of the given width fits in the given number of rows, on the
# site grid: the rows are searched up to 100 rows (27 um) away on either side.
proc find_place {anchor_x anchor_y width count} {
    set ax [to_dbu $anchor_x]
    set ay [to_dbu $anchor_y]
    set origin [to_dbu $::core_left]
    set best ""
    set best_cost Inf
    set start [lsearch -sorted -integer -bisect $::row_ys $ay]
    for {set first [expr {max(0, $start - 100)}]} {$first <= min([llength $::row_ys] - $count, $start + 100)} {incr first} {
        set ys [lrange $::row_ys $first [expr {$first + $count - 1}]]
        if {[lindex $ys end] - [lindex $ys 0] != ($count - 1) * $::row_height_dbu} {
            continue
        }
        set spans [free_spans [lindex $ys 0]]
        foreach y [lrange $ys 1 end] {
            set spans [intersect $spans [free_spans $y]]
        }
        foreach span $spans {
            lassign $span s0 s1
            set lowest [expr {$origin + int(ceil(double($s0 - $origin) / $::site_dbu)) * $::site_dbu}]
            set highest [expr {$origin + int(floor(double($s1 - $width - $origin) / $::site_dbu)) * $::site_dbu}]
            if {$highest < $lowest} {
                continue
            }
            set wanted [expr {$origin + round(double($ax - $width / 2 - $origin) / $::site_dbu) * $::site_dbu}]
            set x [expr {min(max($wanted, $lowest), $highest)}]
            set cost [expr {abs($x + $width / 2 - $ax) + abs([lindex $ys 0] + $count * $::row_height_dbu / 2 - $ay)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x [lindex $ys 0] $ys]
            }
        }
    }
    if {$best eq ""} {
        error "no place for a spare cluster near ($anchor_x, $anchor_y)"
    }
    return $best
}

# PACKING
# A cluster's cells fill its rows in turn, the flops spread one to a row, each row no wider than the block.
proc pack {cells count} {
    set widths [lmap cell $cells {[[ord::get_db] findMaster [lindex $cell 1]] getWidth}]
    set total [tcl::mathop::+ {*}$widths]
    set width [expr {int(ceil(double($total) / $count / $::site_dbu)) * $::site_dbu}]
    while 1 {
        set fill [lrepeat $count 0]
        set placed {}
        set fits 1
        foreach cell $cells cell_width $widths {
            set row -1
            set least Inf
            for {set r 0} {$r < $count} {incr r} {
                if {[lindex $fill $r] + $cell_width <= $width && [lindex $fill $r] < $least} {
                    set row $r
                    set least [lindex $fill $r]
                }
            }
            if {$row < 0} {
                set fits 0
                break
            }
            lappend placed [list {*}$cell $row [lindex $fill $row]]
            lset fill $row [expr {[lindex $fill $row] + $cell_width}]
        }
        if {$fits} {
            return [list $width $placed]
        }
        incr width $::site_dbu
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# INSERTION
set list [open $::env(STAGE_DIR)/spares.tsv w]
puts $list "# Spare cells of cli_rsrp, written by flow/spares.tcl at insertion. Locations are the lower left corners in um."
puts $list [join {name kind cell x y orient cluster clock inputs} "\t"]
set spare_count 0
set spare_nets {}
set spare_insts {}
foreach cluster $clusters {
    lassign $cluster name anchor_x anchor_y hclk_flops registers share
    set cells {}
    for {set i 0} {$i < $flop_count} {incr i} {
        lappend cells [list flop_$i $flop_master [expr {$i < $hclk_flops ? "hclk" : "clk"}]]
    }
    set counters [dict create]
    foreach {kind master count} $gate_kinds {
        for {set i 0} {$i < $count} {incr i} {
            dict incr counters $kind
            lappend cells [list ${kind}_[expr {[dict get $counters $kind] - 1}] $master -]
        }
    }
    set inputs 0
    foreach cell $cells {
        foreach mterm [[[ord::get_db] findMaster [lindex $cell 1]] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set lows [expr {int(ceil(double($inputs) / $tie_fanout))}]
    for {set i 0} {$i < $lows} {incr i} {
        lappend cells [list tielo_$i $tie_low -]
    }
    lappend cells [list tiehi_0 $tie_high -]

    lassign [pack $cells $cluster_rows] width placed
    lassign [find_place $anchor_x $anchor_y $width $cluster_rows] x0 y0 ys
    block_box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $cluster_rows * $row_height_dbu}]]

    # Cells in place, fixed, on the row's orientation.
    set made [dict create]
    foreach cell $placed {
        lassign $cell local master clock row offset
        set y [lindex $ys $row]
        set orient [lindex [lindex [dict get $rows $y] 0] 2]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix${name}_$local]
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $offset}] $y
        $inst setPlacementStatus LOCKED
        dict set made $local [list $inst $master $clock]
        lappend spare_insts $inst
    }

    # Tie nets: each input of the cluster on one of its tie-low cells, in turn. Flop clocks on their domain's port
    # net, ahead of the tree, which then takes them as sinks.
    set low_nets {}
    for {set i 0} {$i < $lows} {incr i} {
        set net [odb::dbNet_create $block $prefix${name}_low$i]
        connect [lindex [dict get $made tielo_$i] 0] L $net
        lappend low_nets $net
        lappend spare_nets $net
    }
    set next 0
    dict for {local entry} $made {
        lassign $entry inst master clock
        set ties {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
            } elseif {[$mterm getSigType] eq "SIGNAL"} {
                set net [lindex $low_nets [expr {$next / $tie_fanout}]]
                $iterm connect $net
                lappend ties [$mterm getName]=[$net getName]
                incr next
            }
        }
        set kind [regsub {_[0-9]+$} $local ""]
        if {$kind eq "flop"} {
            set kind flop_$clock
        }
        lassign [$inst getLocation] x y
        puts $list [join [list [$inst getName] $kind $master [format %.3f [expr {double($x) / $dbu}]] \
                              [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] $name $clock \
                              [expr {[llength $ties] ? [join $ties ,] : "-"}]] "\t"]
        incr spare_count
    }
    puts [format "spare cluster %-9s %2d cells at (%.2f, %.2f) um, %.1f um wide, anchor (%.2f, %.2f) from %d registers, %d hclk flops (hclk share %.2f)" \
              $name [dict size $made] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
              [expr {double($width) / $dbu}] $anchor_x $anchor_y $registers $hclk_flops $share]
}
close $list

# HELD
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
global_connect
puts "spare cells: $spare_count in [llength $clusters] clusters, [llength $spare_nets] tie nets"

save_stage 8b_spares
write_verilog $::env(STAGE_DIR)/8b_spares.v
