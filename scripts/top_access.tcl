set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(ABSTRACT)

# TOP
# The netlist holds the block alone. The cells and nets are added below, one of each for every pin.
set netlist $out_dir/top_access.v
set channel [open $netlist w]
puts $channel "module top_access ();\n  cli_rsrp u_block ();\nendmodule"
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
# The block's origin sits on the 10.8 um grid, where its pins meet the top's M4 and M5 tracks.
set block_x 10.8
set block_y 10.8
set die_size 194.4
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
    -core_area [list 1.08 1.08 [expr {$die_size - 1.08}] [expr {$die_size - 1.08}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BLOCK
set macro [$db findMaster cli_rsrp]
set block_inst [$block findInst u_block]
$block_inst setOrient R0
$block_inst setLocation [dbu $block_x] [dbu $block_y]
$block_inst setPlacementStatus FIRM

# The L in top coordinates, as the abstract's M1 obstruction draws it. The notch wall is the east edge of
# its upper rectangle.
set outline {}
foreach obstruction [$macro getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M1"} {
        set x [dbu $block_x]
        set y [dbu $block_y]
        lappend outline [list [expr {[$obstruction xMin] + $x}] [expr {[$obstruction yMin] + $y}] \
                             [expr {[$obstruction xMax] + $x}] [expr {[$obstruction yMax] + $y}]]
    }
}
if {[llength $outline] != 2} {
    error "the abstract's M1 obstruction is not the L in two rectangles"
}
set notch_wall [lindex [lsort -integer -index 3 $outline] end 2]
puts [format "block at (%.1f, %.1f) um, notch wall at x = %.3f um" $block_x $block_y [expr {double($notch_wall) / $dbu}]]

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

# ONE CELL AND ONE NET A PIN
# Each cell sits 1.08 um out from its pin's edge: below the south edge, west of the west edge, and east of
# the notch wall inside the notch. An input pin is driven by the cell's output, an output pin drives its input.
set reach [dbu 1.08]
set half [expr {[$cell_master getWidth] / 2}]
set pin_count 0
set farthest 0.0
foreach iterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block_inst getITerms]] {
    if {[$iterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [dbu $block_y]} {
        set side south
        set x [expr {$center_x - $half}]
        set y [expr {[$box yMin] - $reach - $row_height}]
    } elseif {[$box xMin] == [dbu $block_x]} {
        set side west
        set x [expr {[$box xMin] - $reach - [$cell_master getWidth]}]
        set y [expr {$center_y - $half}]
    } elseif {[$box xMax] == $notch_wall} {
        set side notch
        set x [expr {[$box xMax] + $reach}]
        set y [expr {$center_y - $half}]
    } else {
        error "pin $pin is on none of the south edge, the west edge and the notch wall"
    }
    set cell [place_near cell_$pin_count $x $y]
    set net [odb::dbNet_create $block $pin]
    $iterm connect $net
    if {[$iterm getIoType] eq "INPUT"} {
        [$cell findITerm Y] connect $net
    } else {
        [$cell findITerm A] connect $net
    }
    dict incr sides $side
    incr pin_count
}
puts "signal pins $pin_count: [dict get $sides south] south, [dict get $sides west] west, [dict get $sides notch] notch"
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
