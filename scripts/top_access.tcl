set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(ABSTRACT)

# TOP
# BLOCKS lists each copy of the block as instance, orientation and origin in um, where the origin is the
# lower-left corner of the placed bounding box. The netlist holds the copies alone. The cells and nets are
# added below, one of each for every pin.
set copies [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : "u_block R0 10.8 10.8"}]
if {[llength $copies] == 0 || [llength $copies] % 4} {
    error "BLOCKS is not a list of instance, orientation and origin"
}
set copy_count [expr {[llength $copies] / 4}]
set netlist $out_dir/top_access.v
set channel [open $netlist w]
puts $channel "module top_access ();"
foreach {instance orient x y} $copies {
    puts $channel "  cli_rsrp $instance ();"
}
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design top_access
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
    expr {round($microns * $::dbu)}
}

# DIE AND ROWS
# A square die on the 10.8 um grid that leaves at least 10.8 um beyond the copies.
set macro [$db findMaster cli_rsrp]
set die_size 0.0
foreach {instance orient x y} $copies {
    set die_size [expr {max($die_size, $x + [$macro getWidth] / double($dbu),
                            $y + [$macro getHeight] / double($dbu))}]
}
set die_size [expr {10.8 * ceil(($die_size + 10.8) / 10.8 - 1e-9)}]
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
    -core_area [list 1.08 1.08 [expr {$die_size - 1.08}] [expr {$die_size - 1.08}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BLOCKS
# Each orientation brings the pins onto the top's M4 and M5 tracks only at its own origins, which the make
# target gives. The L of each copy is taken from the abstract's M1 obstruction, mirrored with the copy.
proc placed {orient bounds x_low y_low x_high y_high} {
    set width [$::macro getWidth]
    set height [$::macro getHeight]
    if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
    }
    list [expr {$x_low + [$bounds xMin]}] [expr {$y_low + [$bounds yMin]}] \
        [expr {$x_high + [$bounds xMin]}] [expr {$y_high + [$bounds yMin]}]
}

set outline {}
foreach {instance orient x y} $copies {
    if {$orient ni {R0 MY MX R180}} {
        error "orientation $orient of $instance is none of R0, MY, MX and R180"
    }
    set block_inst [$block findInst $instance]
    $block_inst setOrient $orient
    $block_inst setLocation [dbu $x] [dbu $y]
    $block_inst setPlacementStatus FIRM
    set bounds [$block_inst getBBox]
    if {[$bounds xMin] != [dbu $x] || [$bounds yMin] != [dbu $y]} {
        error "the bounding box of $instance does not start at its origin"
    }
    set arms {}
    foreach obstruction [$macro getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "M1"} {
            lappend arms [placed $orient $bounds [$obstruction xMin] [$obstruction yMin] \
                              [$obstruction xMax] [$obstruction yMax]]
        }
    }
    if {[llength $arms] != 2} {
        error "the abstract's M1 obstruction is not the L in two rectangles"
    }
    dict set arms_of $instance $arms
    lappend outline {*}$arms

    # The notch wall is the side of the narrower arm that is not on the bounding box.
    lassign $arms arm other
    if {[lindex $arm 2] - [lindex $arm 0] > [lindex $other 2] - [lindex $other 0]} {
        set arm $other
    }
    if {[lindex $arm 0] == [$bounds xMin]} {
        set notch [list [lindex $arm 2] east]
    } else {
        set notch [list [lindex $arm 0] west]
    }
    dict set notch_of $instance $notch
    puts [format "%s %s at (%.3f, %.3f) um, notch wall at x = %.3f um facing %s" $instance $orient $x $y \
        [expr {double([lindex $notch 0]) / $dbu}] [lindex $notch 1]]
}

# CELL SLOTS
# Sites are taken row by row as cells land, so that no two cells overlap. A cell keeps 0.54 um from the L
# and may sit in the notch.
set cell_master [$db findMaster BUFx2_ASAP7_75t_L]
set cell_sites [expr {[$cell_master getWidth] / [[$cell_master getSite] getWidth]}]
set keepout [dbu 0.54]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getSiteCount] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[$cell_master getSite] getWidth]
set row_height [[$cell_master getSite] getHeight]
set taken [dict create]

proc clear_of_block {x y} {
    set x_high [expr {$x + [$::cell_master getWidth]}]
    set y_high [expr {$y + [$::cell_master getHeight]}]
    foreach box $::outline {
        lassign $box box_x box_y box_x_high box_y_high
        if {$x < $box_x_high + $::keepout && $x_high > $box_x - $::keepout &&
            $y < $box_y_high + $::keepout && $y_high > $box_y - $::keepout} {
            return 0
        }
    }
    return 1
}

proc slot_free {row_index site} {
    for {set offset 0} {$offset < $::cell_sites} {incr offset} {
        if {[dict exists $::taken $row_index,[expr {$site + $offset}]]} {
            return 0
        }
    }
    return 1
}

# The free legal slot nearest a point, searched over 12 rows either side.
proc place_near {name x y} {
    set best {}
    set best_distance {}
    set near_row [expr {round(($y - [lindex $::rows 0 0]) / double($::row_height))}]
    for {set row_index [expr {$near_row - 12}]} {$row_index <= $near_row + 12} {incr row_index} {
        if {$row_index < 0 || $row_index >= [llength $::rows]} {
            continue
        }
        lassign [lindex $::rows $row_index] row_y row_x site_count orient
        set near_site [expr {round(($x - $row_x) / double($::site_width))}]
        set found 0
        for {set step 0} {$step < 400 && !$found} {incr step} {
            foreach site [list [expr {$near_site - $step}] [expr {$near_site + $step}]] {
                if {$site < 0 || $site + $::cell_sites > $site_count} {
                    continue
                }
                set cell_x [expr {$row_x + $site * $::site_width}]
                if {![slot_free $row_index $site] || ![clear_of_block $cell_x $row_y]} {
                    continue
                }
                set distance [expr {hypot($cell_x - $x, $row_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $row_index $site $cell_x $row_y $orient]
                    set best_distance $distance
                }
                set found 1
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free slot for $name near ($x, $y)"
    }
    lassign $best row_index site cell_x cell_y orient
    set ::farthest [expr {max($::farthest, $best_distance / $::dbu)}]
    for {set offset 0} {$offset < $::cell_sites} {incr offset} {
        dict set ::taken $row_index,[expr {$site + $offset}] 1
    }
    set cell [odb::dbInst_create $::block $::cell_master $name]
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus FIRM
    return $cell
}

# PIN EDGES
# A pin faces the direction in which the side of its shape lies on an edge of its copy's L with the top beyond.
proc inside_blocks {x y} {
    foreach box $::outline {
        lassign $box x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            return 1
        }
    }
    return 0
}

proc facing {arms x_low y_low x_high y_high} {
    set center_x [expr {($x_low + $x_high) / 2}]
    set center_y [expr {($y_low + $y_high) / 2}]
    set directions {}
    foreach {direction index side beyond_x beyond_y} [list \
            south 1 $y_low $center_x [expr {$y_low - 1}] \
            north 3 $y_high $center_x [expr {$y_high + 1}] \
            west 0 $x_low [expr {$x_low - 1}] $center_y \
            east 2 $x_high [expr {$x_high + 1}] $center_y] {
        foreach box $arms {
            lassign $box box_x_low box_y_low box_x_high box_y_high
            if {[lindex $box $index] == $side && ![inside_blocks $beyond_x $beyond_y] &&
                $center_x >= $box_x_low && $center_x <= $box_x_high &&
                $center_y >= $box_y_low && $center_y <= $box_y_high} {
                lappend directions $direction
            }
        }
    }
    return $directions
}

# ONE CELL AND ONE NET A PIN
# Each cell sits 1.08 um out from the edge that its pin faces, in the notch for the pins on the notch wall. An
# input pin is driven by the cell's output, an output pin drives its input. A net takes the pin's name, with
# the instance in front where there are several copies.
set reach [dbu 1.08]
set half [expr {[$cell_master getWidth] / 2}]
set pin_count 0
set farthest 0.0
foreach {instance orient x y} $copies {
    set block_inst [$block findInst $instance]
    lassign [dict get $notch_of $instance] notch_wall notch_facing
    set sides {}
    set iterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block_inst getITerms]]
    foreach iterm $iterms {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set box [$iterm getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set direction [facing [dict get $arms_of $instance] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch -- $direction {
            south {
                set cell_x [expr {$center_x - $half}]
                set cell_y [expr {[$box yMin] - $reach - $row_height}]
            }
            north {
                set cell_x [expr {$center_x - $half}]
                set cell_y [expr {[$box yMax] + $reach}]
            }
            west {
                set cell_x [expr {[$box xMin] - $reach - [$cell_master getWidth]}]
                set cell_y [expr {$center_y - $half}]
            }
            east {
                set cell_x [expr {[$box xMax] + $reach}]
                set cell_y [expr {$center_y - $half}]
            }
            default {
                error "pin $pin of $instance faces no single edge of its L ($direction)"
            }
        }
        set side $direction
        if {$direction eq $notch_facing && ([$box xMin] == $notch_wall || [$box xMax] == $notch_wall)} {
            set side notch
        }
        set cell [place_near cell_$pin_count $cell_x $cell_y]
        set net [odb::dbNet_create $block [expr {$copy_count == 1 ? $pin : "${instance}_$pin"}]]
        $iterm connect $net
        if {[$iterm getIoType] eq "INPUT"} {
            [$cell findITerm Y] connect $net
        } else {
            [$cell findITerm A] connect $net
        }
        dict incr sides $side
        incr pin_count
    }
    puts "$instance signal pins: [join [lmap {side count} $sides {format "%d %s" $count $side}] {, }]"
}
puts [format "cells %d, each at most %.2f um from its place" $pin_count $farthest]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ROUTE
set_routing_layers -signal M2-M7
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
detailed_route -output_drc $out_dir/top_access_drc.rpt -verbose 1

write_db $out_dir/top_access.odb
write_def $out_dir/top_access.def
