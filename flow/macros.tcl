source flow/setup.tcl
source flow/outline.tcl

# SRAMS BY QUERY
set residual {}
set profile {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32"} {
        lappend residual [$inst getName]
    } elseif {$master eq "fakeram7_128x64"} {
        lappend profile [$inst getName]
    }
}
set set0 [lsort -dictionary [lsearch -all -inline $residual *set0*]]
set set1 [lsort -dictionary [lsearch -all -inline $residual *set1*]]
if {[llength $set0] != 4 || [llength $set1] != 4 || [llength $profile] != 1 || ![string match *profile* $profile]} {
    error "expected four SRAMs in each residual set and one profile SRAM, found set0: $set0, set1: $set1, profile: $profile"
}

# PLACEMENT GRID
# An SRAM's corner goes on a site boundary and a row boundary, and its M4 pins on M4 tracks. Rows step by
# 0.27 um from the core's edge and M4 tracks by 0.048 um from the die's, so both meet every 2.16 um.
set grid_y 2.16

proc place_sram {name x y orient rounding} {
    global site_width grid_y core_left
    set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
    set y [expr {[::tcl::mathfunc::$rounding [expr {$y / $grid_y - 1e-6 * ($rounding eq "ceil" ? 1 : -1)}]] * $grid_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# RESIDUAL ROWS
# Each row is two mirrored pairs. The pins of an SRAM are on its west edge, so the west SRAM of a pair is
# flipped and both face a shared channel, which also takes the hold buffers of their inputs. The pairs stand
# back to back, one halo each apart.
set sram_width 8.36
set sram_height 42.0
set halo 2.0
set channel 12.0
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {2 * $pair_width + 2 * $halo}]

proc place_row {names east_end bottom rounding} {
    global sram_width channel pair_width row_width halo
    set west_end [expr {$east_end - $row_width}]
    set offsets [list 0 [expr {$sram_width + $channel}] [expr {$pair_width + 2 * $halo}] [expr {$row_width - $sram_width}]]
    foreach name $names offset $offsets orient {MY R0 MY R0} {
        place_sram $name [expr {$west_end + $offset}] $bottom $orient $rounding
    }
}

# Set 0 lies in the west arm just above the notch's inner corner. Its east end stays a channel's width west of
# the notch's east-facing wall, and that strip holds the ingress beside the tone pins.
place_row $set0 [expr {$core_notch_x - $channel}] [expr {$core_notch_y + $halo}] ceil

# Set 1 lies in the south arm with its top against the notch's north-facing wall and its east end on the
# core's east edge.
place_row $set1 $core_right [expr {$core_notch_y - $sram_height}] floor

# PROFILE SRAM
# In the west arm's north-west corner, above the report pins, flush with the core so that no narrow rows are
# left beside it. It is flipped so that its pins face the logic east of it.
place_sram $profile $core_left [expr {$core_top - 21.6}] MY floor

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

save_stage 2_macros
