# FLOORPLAN REGIONS
# Boxes in um for each group of units, drawn from the outline and from the SRAMs where the macro stage put
# them. Needs flow/outline.tcl and a block with its SRAMs placed.
set region_block [ord::get_db_block]
set region_halo 2.0

# The bus strip and the hub are sized from the six-lane synthesis: 718 um2 of bus, configuration and reset
# logic, with the logic in front of the south edge's outputs, across the south arm's west part, and 1,244 um2
# of sequence generator, despread and sequencer, with the two registers that feed them, in a square at the
# notch's inner corner. Both come to about 57% of their rows, which keeps the lanes near 54%; a hub at 55%
# left the lanes at 56.5% and cost their multipliers some 18 ps. The report logic also takes the south arm's
# north-west corner, next to the lanes that feed the peak search.
set strip_height 13.2
set hub_side 46.2
set corner_width 35.0
set corner_height 18.0

proc region_microns {value} {
    expr {double($value) / [$::region_block getDbUnitsPerMicron]}
}

proc region_macros {pattern} {
    set boxes {}
    foreach inst [$::region_block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set bbox [$inst getBBox]
            lappend boxes [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {region_microns $value}]
        }
    }
    return [lsort -real -index 0 $boxes]
}

proc on_rows {y} {
    expr {round($y / $::row_height) * $::row_height}
}

proc on_sites {x} {
    expr {round($x / $::site_width) * $::site_width}
}

# Channels between the two SRAMs of each pair, within the core.
proc pair_channels {row} {
    set boxes {}
    for {set i 0} {$i < [llength $row]} {incr i 2} {
        lassign [lindex $row $i] - y0 x0 y1
        set x1 [lindex $row [expr {$i + 1}] 0]
        set y0 [expr {max($y0 - $::region_halo, $::core_bottom)}]
        set y1 [expr {$y1 + $::region_halo}]
        if {$y0 < $::core_notch_y && $y1 > $::core_notch_y} {
            set y1 $::core_notch_y
        }
        lappend boxes [list [expr {$x0 + $::region_halo}] $y0 [expr {$x1 - $::region_halo}] $y1]
    }
    return $boxes
}

set set0_row [region_macros *set0*]
set set1_row [region_macros *set1*]
set set0_west [expr {[lindex $set0_row 0 0] - $region_halo}]
set set0_east [expr {[lindex $set0_row end 2] + $region_halo}]
set set0_top [expr {[lindex $set0_row 0 3] + $region_halo}]
set set1_bottom [expr {[lindex $set1_row 0 1] - $region_halo}]
set corner_bottom [on_rows [expr {$core_notch_y - $corner_height}]]
set corner_east [on_sites [expr {$core_left + $corner_width}]]
set strip_top [on_rows [expr {$core_bottom + $strip_height}]]
set hub_west [on_sites [expr {$core_notch_x - $hub_side}]]
set hub_bottom [on_rows [expr {$core_notch_y - $hub_side}]]

# The lanes fill the south arm's west part around the hub and the report corner, above the bus strip.
# Regenerate-subtract lies below set 1. The peak and report logic takes the west arm west of and above set 0,
# and the ingress and residual buffer take the strip east of set 0 and the channels of both rows.
set region_boxes [dict create \
    bus        [list [list $core_left $core_bottom $core_notch_x $strip_top]] \
    lanes      [list [list $core_left $strip_top $hub_west $corner_bottom] \
                     [list $corner_east $corner_bottom $hub_west $core_notch_y] \
                     [list $hub_west $strip_top $core_notch_x $hub_bottom]] \
    hub        [list [list $hub_west $hub_bottom $core_notch_x $core_notch_y]] \
    regenerate [list [list $core_notch_x $core_bottom $core_right $set1_bottom]] \
    report     [list [list $core_left $corner_bottom $corner_east $core_notch_y] \
                     [list $core_left $core_notch_y $set0_west $set0_top] \
                     [list $core_left $set0_top $core_notch_x $core_top]] \
    ingress    [concat [list [list $set0_east $core_notch_y $core_notch_x $set0_top]] \
                    [pair_channels $set0_row] [pair_channels $set1_row]]]

# Units of each region, by the instance names that their registers keep in the flat netlist.
set region_units {
    lanes      {u_lane_array}
    hub        {u_seq_gen u_despread u_engine_seq u_datapath_gate}
    regenerate {u_regen_subtract}
    report     {u_peak_rsrp u_profile_store u_report_fifo}
    ingress    {u_tone_ingress u_residual_buffer}
    bus        {u_ahb_slave u_config_regs u_compute_reset u_fabric_reset}
}

# The residual read register and the regenerate-subtract output register feed the despread multipliers and
# the sequencer's squarers within the clock, so both join the hub.
set moved_registers {u_residual_buffer.rd_data* hub u_regen_subtract.out_* hub}

# Free row area under a list of boxes.
proc row_area {boxes} {
    set total 0.0
    foreach row [$::region_block getRows] {
        set bbox [$row getBBox]
        lassign [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {region_microns $value}] rx0 ry0 rx1 ry1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set width [expr {min($rx1, $x1) - max($rx0, $x0)}]
            set height [expr {min($ry1, $y1) - max($ry0, $y0)}]
            if {$width > 0 && $height > 0} {
                set total [expr {$total + $width * $height}]
            }
        }
    }
    return $total
}
