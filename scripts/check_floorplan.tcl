# Holds the first placement, or the routed layout of a metal change with USED, to the floorplan and scan
# targets. Prints tables, then one PASS or FAIL line a check, and exits 1 on any FAIL.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeram7_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(DEF)
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}
source flow/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc box {object} {
    set bbox [$object getBBox]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {microns $value}
}

proc near {a b {tolerance 0.002}} {
    expr {abs($a - $b) <= $tolerance}
}

# CELLS
set macros {}
set cells {}
set cell_area 0.0
set slvt_count 0
set logic_count 0
set spare_prefix spare_
set spare_cells 0
set spare_logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    set spare [string match $spare_prefix* [$inst getName]]
    incr spare_cells $spare
    if {[$master getType] eq "CORE"} {
        incr logic_count
        incr spare_logic $spare
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# The die polygon as placed, against the frozen L of the outline script: the notch 40% of the width by 45% of
# the height, every corner on the site and row grid, and the bounding box within the outline goal.
set polygon [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    lappend corners [list [microns [$point getX]] [microns [$point getY]]]
}
set xs [lsort -real -unique [lmap corner $corners {lindex $corner 0}]]
set ys [lsort -real -unique [lmap corner $corners {lindex $corner 1}]]
lassign $xs placed_left placed_notch_x placed_width
lassign $ys placed_bottom placed_notch_y placed_height
set frozen [lsort [list {0 0} [list $die_width 0] [list $die_width $notch_y] [list $notch_x $notch_y] \
                       [list $notch_x $die_height] [list 0 $die_height]]]
set matches [expr {[llength [lsort -unique $corners]] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
foreach corner [lsort -unique $corners] wanted $frozen {
    if {![near [lindex $corner 0] [lindex $wanted 0] 0.0005] || ![near [lindex $corner 1] [lindex $wanted 1] 0.0005]} {
        set matches 0
    }
}
set on_grid 1
foreach value [concat $xs $ys] step [list $site_width $site_width $site_width $row_height $row_height $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-3} {
        set on_grid 0
    }
}
set notch_width [expr {$placed_width - $placed_notch_x}]
set notch_height [expr {$placed_height - $placed_notch_y}]
set bounding_box [expr {$placed_width * $placed_height}]
result outline [expr {$matches && $on_grid && abs($notch_width / $placed_width - 0.40) < 0.002
                      && abs($notch_height / $placed_height - 0.45) < 0.002
                      && $bounding_box >= 27750 && $bounding_box <= 27900}] \
    [format "L of %.3f x %.3f um (bounding box %.0f um2, goal 27750 to 27900), notch %.3f x %.3f um (%.2f%% x %.2f%%), %s" \
         $placed_width $placed_height $bounding_box $notch_width $notch_height \
         [expr {100 * $notch_width / $placed_width}] [expr {100 * $notch_height / $placed_height}] \
         [expr {$matches ? "equal to the frozen outline" : "not the frozen outline"}]]

# UTILIZATION OVER THE L
# Taken on the scan netlist as it enters placement (cells, taps and SRAMs), before any repair, over the core of
# the placed polygon, and shown beside the placed figure.
set margin_x [expr {$core_left}]
set margin_y [expr {$core_bottom}]
set core_area [expr {($placed_width - 2 * $margin_x) * ($placed_notch_y - 2 * $margin_y)
                     + ($placed_notch_x - 2 * $margin_x) * ($placed_height - $placed_notch_y)}]
set scan_area 0.0
set scan_def [open $::env(SCAN_DEF)]
set inside 0
while {[gets $scan_def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $scan_def
set utilization [expr {$scan_area / $core_area}]
puts [format "placed: cells %d (%.0f um2), SRAMs %d (%.0f um2), %.1f%% of the L; core %.0f um2 over the L" \
          [llength $cells] $cell_area [llength $macros] $macro_area \
          [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
result utilization [expr {abs($utilization - 0.53) <= 0.003}] \
    [format "scan netlist with taps and SRAMs %.0f um2 over %.0f um2, %.2f%% of the L (target 53%% within 0.3 of a point)" \
         $scan_area $core_area [expr {100 * $utilization}]]

set slvt_share [expr {double($slvt_count) / max($logic_count, 1)}]
result slvt_share [expr {$slvt_share <= 0.25}] \
    [format "%d of %d logic cells, %.1f%% (at most 25%%); the logic cells include %d spare cells (%d with tie cells)" \
         $slvt_count $logic_count [expr {100 * $slvt_share}] $spare_logic $spare_cells]

# REGION DENSITY
# Cell area over the free row area of each region of the floorplan, by cell centres. The regions are those
# that fence the units during global placement. Filler and decap cells are left out, since a routed layout
# fills every row with them.
source flow/region_boxes.tcl

proc region_of {x y} {
    dict for {name boxes} $::region_boxes {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $name
            }
        }
    }
    return outside
}

set used [dict create]
set registers [dict create]
foreach inst $cells {
    lassign [box $inst] cx0 cy0 cx1 cy1
    set where [region_of [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set used $where [expr {([dict exists $used $where] ? [dict get $used $where] : 0) + ($cx1 - $cx0) * ($cy1 - $cy0)}]
    set master [$inst getMaster]
    if {([$master isSequential] || [string match ICG* [$master getName]]) && [regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
        set home ""
        dict for {name units} $region_units {
            if {$unit in $units} {
                set home $name
            }
        }
        foreach {pattern name} $moved_registers {
            if {[string match $pattern [$inst getName]]} {
                set home $name
            }
        }
        dict lappend registers $unit [list $home $where]
    }
}

set densest 0.0
puts [format "%-12s %10s %10s %8s" region "cells um2" "free um2" density]
dict for {name boxes} $region_boxes {
    set free [row_area $boxes]
    set area [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
    set density [expr {$free > 0 ? $area / $free : 0}]
    set densest [expr {max($densest, $density)}]
    puts [format "%-12s %10.0f %10.0f %7.1f%%" $name $area $free [expr {100 * $density}]]
}
puts [format "%-12s %10.0f" outside [expr {[dict exists $used outside] ? [dict get $used outside] : 0}]]
result region_density [expr {$densest <= 0.65}] [format "densest region %.1f%% (at most 65%%)" [expr {100 * $densest}]]

# UNITS IN THEIR REGIONS
# Registers and clock gates keep their unit's name, so they show where each unit lies. At least 90% of each
# unit's registers must sit in their own region, which for a few boundary registers is the region of the
# unit that they feed.
set strays {}
puts [format "%-18s %-10s %9s %s" unit region registers "share at home, elsewhere"]
dict for {name units} $region_units {
    foreach unit $units {
        if {![dict exists $registers $unit]} {
            continue
        }
        set places [dict get $registers $unit]
        set home 0
        set elsewhere [dict create]
        foreach place $places {
            lassign $place wanted where
            if {$where eq $wanted} {
                incr home
            } else {
                dict incr elsewhere $where
            }
        }
        set share [expr {double($home) / [llength $places]}]
        puts [format "%-18s %-10s %9d %5.1f%% %s" $unit $name [llength $places] [expr {100 * $share}] $elsewhere]
        if {$share < 0.9} {
            lappend strays [format "%s %.1f%%" $unit [expr {100 * $share}]]
        }
    }
}
result unit_regions [expr {![llength $strays]}] [expr {[llength $strays] ? "below 90% in their region: [join $strays {, }]" : "every unit has at least 90% of its registers in its region"}]

# MACROS
set set0 {}
set set1 {}
set profile {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32" && [string match *set0* $name]} {
        lappend set0 $inst
    } elseif {$master eq "fakeram7_256x32" && [string match *set1* $name]} {
        lappend set1 $inst
    } elseif {$master eq "fakeram7_128x64" && [string match *profile* $name]} {
        lappend profile $inst
    }
}
result macro_count [expr {[llength $set0] == 4 && [llength $set1] == 4 && [llength $profile] == 1 && [llength $macros] == 9}] \
    "set 0: [llength $set0], set 1: [llength $set1], profile: [llength $profile], all: [llength $macros]"

proc by_x {a b} {
    expr {[lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1}
}

proc row_ok {row} {
    set row [lsort -command by_x $row]
    set orients [lmap inst $row {$inst getOrient}]
    set bottoms [lsort -unique [lmap inst $row {lindex [box $inst] 1}]]
    return [list [expr {$orients eq {MY R0 MY R0} && [llength $bottoms] == 1}] $orients [lindex [box [lindex $row 0]] 0] \
                [lindex [box [lindex $row end]] 2] [lindex $bottoms 0]]
}

lassign [row_ok $set0] ok orients west east bottom
set gap [expr {$core_notch_x - $east}]
result set0_row [expr {$ok && $gap >= 11 && $gap <= 13 && $bottom >= $core_notch_y && $bottom <= $core_notch_y + 4}] \
    [format "orientations %s, east end %.2f um west of the notch wall, bottom %.2f um above it" $orients $gap \
         [expr {$bottom - $core_notch_y}]]
lassign [row_ok $set1] ok orients west east bottom
set top [expr {$bottom + 42.0}]
result set1_row [expr {$ok && $core_right - $east < 0.1 && $core_notch_y - $top >= 0 && $core_notch_y - $top < 2.2}] \
    [format "orientations %s, east end %.3f um from the core edge, top %.2f um below the notch wall" $orients \
         [expr {$core_right - $east}] [expr {$core_notch_y - $top}]]
lassign [box $profile] px0 py0 px1 py1
result profile_sram [expr {[$profile getOrient] eq "MY" && $px1 < $notch_x && $py0 >= $notch_y}] \
    [format "orientation %s at (%.2f %.2f), in the west arm" [$profile getOrient] $px0 $py0]

set bad {}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set status [$inst getPlacementStatus]
    set on_grid [expr {[near [expr {fmod($x0 - $core_left + 1e-6, $site_width)}] 0 1e-3]
                       && [near [expr {fmod($y0 + 1e-6, 2.16)}] 0 1e-3]}]
    set inside [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top
                      && !($x1 > $core_notch_x && $y1 > $core_notch_y)}]
    if {!$on_grid || !$inside || $status ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] ($status, grid $on_grid, inside $inside)"
    }
    foreach other $macros {
        if {$other ne $inst} {
            lassign [box $other] ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend bad "[$inst getName] overlaps [$other getName]"
            }
        }
    }
}
result macro_legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "inside the core, fixed, on the site, row and M4 track grid, no overlap"}]

# KEEP-OUTS
# No cell within an SRAM's 2 um halo, nor outside the L.
set intruders {}
foreach inst $cells {
    lassign [box $inst] x0 y0 x1 y1
    if {$x0 < $core_left - 1e-3 || $y0 < $core_bottom - 1e-3 || $x1 > $core_right + 1e-3 || $y1 > $core_top + 1e-3
        || ($x1 > $core_notch_x + 1e-3 && $y1 > $core_notch_y + 1e-3)} {
        lappend intruders "[$inst getName] outside the core"
        continue
    }
    foreach macro $macros {
        lassign [box $macro] mx0 my0 mx1 my1
        if {$x0 < $mx1 + 2 - 1e-3 && $mx0 - 2 + 1e-3 < $x1 && $y0 < $my1 + 2 - 1e-3 && $my0 - 2 + 1e-3 < $y1} {
            lappend intruders "[$inst getName] in the halo of [$macro getName]"
        }
    }
}
result keep_outs [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell in a halo or outside the L"}]

# PINS
proc pin_side {port} {
    set bterm [$::block findBTerm $port]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return [list none none]
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {microns $value}] x0 y0 x1 y1
    if {[near $y0 0]} {
        return [list south $layer [expr {($x0 + $x1) / 2}]]
    } elseif {[near $x0 0] && $y0 >= $::notch_y} {
        return [list west_arm $layer]
    } elseif {[near $x1 $::notch_x] && $y0 >= $::notch_y} {
        return [list notch_wall $layer]
    }
    return [list elsewhere $layer]
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_side $port] side layer x
    if {[string match tone_* $port]} {
        set wanted {notch_wall M4}
    } elseif {[string match rpt_* $port]} {
        set wanted {west_arm M4}
    } else {
        set wanted {south M5}
    }
    if {[list $side $layer] ne $wanted} {
        lappend misplaced "$port on $side $layer"
    }
    if {$port eq "clk" && ($x < 0.15 * $die_width || $x > 0.75 * $notch_x)} {
        lappend misplaced "clk at x $x, not under the lane array"
    }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "tone on the notch wall (M4), reports on the west arm (M4), the rest on the south edge (M5)"}]

# SCAN CHAINS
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

# The chain may pass buffers and inverters that port buffering and repair put in.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list inst $inst]
                } elseif {[is_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            foreach port [$net getBTerms] {
                lappend found [list port [$port getName]]
            }
        }
        set nets $next
    }
    return $found
}

# A flop with the spare prefix stays off the chains until a change takes it. It counts as a spare only while
# its QN drives nothing and D, SI and SE sit on nets of a tie cell, so that a functional flop renamed to the
# prefix still fails.
proc tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    expr {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)} [[[[lindex $drivers 0] getInst] getMaster] getName]]}
}

proc spare_uses {inst} {
    set uses {}
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} {
            lappend uses [expr {$loads == 1 ? "QN drives 1 pin" : "QN drives $loads pins"}]
        }
    }
    foreach pin {D SI SE} {
        if {![tie_net [[$inst findITerm $pin] getNet]]} {
            lappend uses "$pin not on a tie cell"
        }
    }
    return $uses
}

# SPARES TAKEN BY A CHANGE
# USED names the list that a metal change writes. A spare on it is a functional cell: its flops are scan flops
# like any other, and each listed spare must be connected and stand where the spare list places it.
set used_list [dict create]
set used_errors {}
if {[info exists ::env(USED)]} {
    if {[catch {open $::env(USED)} channel]} {
        lappend used_errors "cannot read $::env(USED)"
    } else {
        set header ""
        while {[gets $channel line] >= 0} {
            if {[string match #* $line] || [string trim $line] eq ""} {
                continue
            }
            set fields [split $line \t]
            if {$header eq ""} {
                set header $line
                if {$fields ne {name cell cluster function chain follows}} {
                    lappend used_errors "header '$line' is not name, cell, cluster, function, chain, follows"
                    break
                }
            } elseif {[llength $fields] != 6 || [dict exists $used_list [lindex $fields 0]]} {
                lappend used_errors "unreadable or repeated row '$line'"
            } else {
                lassign $fields name cell cluster function chain follows
                dict set used_list $name [list $cell $chain $follows]
            }
        }
        close $channel
        if {![dict size $used_list] && ![llength $used_errors]} {
            lappend used_errors "$::env(USED) lists no spares"
        }
    }
}

set scan_flops {}
set spare_flops {}
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[string match $spare_prefix* [$inst getName]] && ![dict exists $used_list [$inst getName]]} {
            lappend spare_flops $inst
        } else {
            lappend scan_flops $inst
        }
    }
}
set seen [dict create]
set ahead [dict create]
set chain_errors {}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
    set clock [expr {$index < 15 ? "clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set reached ""
    set previous ""
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads inst]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] != 1} {
            set reached [join [lmap port $ports {lindex $port 1}] ", "]
            break
        }
        set flop [lindex $flops 0 1]
        if {[dict exists $seen $flop]} {
            lappend chain_errors "chain $index loops at [$flop getName]"
            break
        }
        dict set seen $flop $index
        dict set ahead $flop $previous
        set previous [string map {\\ ""} [$flop getName]]
        if {$flop in $spare_flops} {
            lappend chain_errors "chain $index passes spare flop [$flop getName]"
        }
        incr length
        if {[source_port [[$flop findITerm CLK] getNet]] ne $clock} {
            lappend chain_errors "chain $index: [$flop getName] is not on $clock"
        }
        set net [[$flop findITerm QN] getNet]
    }
    if {$reached ne "scan_out\[$index\]"} {
        lappend chain_errors "chain $index ends at '$reached', not at scan_out\[$index\]"
    }
    if {$length > 1000} {
        lappend chain_errors "chain $index holds $length flops"
    }
    lappend lengths $length
}
set unchained [lmap inst $scan_flops {expr {[dict exists $seen $inst] ? [continue] : [$inst getName]}}]
if {[llength $unchained]} {
    lappend chain_errors [format "%d scan %s on no chain (%s%s)" [llength $unchained] \
                              [expr {[llength $unchained] == 1 ? "flop" : "flops"}] [join [lrange $unchained 0 2] ", "] \
                              [expr {[llength $unchained] > 3 ? ", ..." : ""}]]
}

# SPARE FLOPS
set chained_spares [lmap inst $spare_flops {expr {[dict exists $seen $inst] ? [$inst getName] : [continue]}}]
set used_spares {}
foreach inst $spare_flops {
    set uses [spare_uses $inst]
    if {[llength $uses]} {
        lappend used_spares "[$inst getName] is named as a spare but in use ([join $uses ", "])"
    }
}
lappend chain_errors {*}[lrange $used_spares 0 2]
if {[llength $used_spares] > 3} {
    lappend chain_errors "[llength $used_spares] flops named as spares are in use"
}
puts [format "spare flops: %d named %s*, %s on a chain, %s in use%s" [llength $spare_flops] $spare_prefix \
          [expr {[llength $chained_spares] ? [llength $chained_spares] : "none"}] \
          [expr {[llength $used_spares] ? [llength $used_spares] : "none"}] \
          [expr {[info exists ::env(USED)] ? ", apart from the [dict size $used_list] spares of the used list" : ""}]]
set clk_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > 1} {
    lappend chain_errors "clk chains differ by $spread flops"
}
puts "chain lengths: $lengths"
result scan_chains [expr {![llength $chain_errors]}] [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 3] "; "] : "16 chains, 0 to 14 on clk and 15 on hclk, [llength $scan_flops] flops, at most [tcl::mathfunc::max {*}$lengths] a chain, [llength $spare_flops] unused spare flops apart"}]

# USED SPARES
# Each listed spare against the layout: the cell and place of the spare list, a flop on the chain and behind
# the flop that the used list gives, with D off its tie cell, and any other cell with its output read.
proc output_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    return $loads
}

if {[info exists ::env(USED)]} {
    set placed [dict create]
    set spare_list [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : "doc/spare_cells.tsv"}]
    if {[catch {open $spare_list} channel]} {
        lappend used_errors "cannot read $spare_list"
    } else {
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] name kind cell x y orient
            if {[dict exists $used_list $name]} {
                dict set placed $name [list $cell $x $y $orient]
            }
        }
        close $channel
    }
    set flop_chains {}
    set read_cells 0
    dict for {name entry} $used_list {
        lassign $entry cell chain follows
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend used_errors "$name is not in the layout"
            continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $placed $name]} {
            lappend used_errors "$name is not in $spare_list"
        } else {
            lassign [dict get $placed $name] listed_cell x y orient
            lassign [$inst getLocation] location_x location_y
            if {$master ne $cell || $master ne $listed_cell} {
                lappend used_errors "$name is a $master, listed $cell"
            }
            if {![near [microns $location_x] $x 0.0005] || ![near [microns $location_y] $y 0.0005]
                || [$inst getOrient] ne $orient} {
                lappend used_errors [format "%s at (%.3f, %.3f) %s, listed (%s, %s) %s" $name [microns $location_x] \
                                         [microns $location_y] [$inst getOrient] $x $y $orient]
            }
        }
        if {[string match SDF* $master]} {
            if {![dict exists $seen $inst]} {
                lappend used_errors "$name is on no chain"
                continue
            }
            if {[dict get $seen $inst] ne $chain} {
                lappend used_errors "$name is in chain [dict get $seen $inst], listed $chain"
            } elseif {[dict get $ahead $inst] ne $follows} {
                lappend used_errors "$name follows '[dict get $ahead $inst]', listed $follows"
            }
            if {[tie_net [[$inst findITerm D] getNet]]} {
                lappend used_errors "$name D is on a tie cell"
            }
            lappend flop_chains [dict get $seen $inst]
        } elseif {![output_loads $inst]} {
            lappend used_errors "$name output drives nothing"
        } else {
            incr read_cells
        }
    }
    result used_spares [expr {![llength $used_errors]}] [expr {[llength $used_errors] ? \
        "[llength $used_errors] problem[expr {[llength $used_errors] > 1 ? "s" : ""}]: [join [lrange $used_errors 0 3] {; }]" : \
        "[dict size $used_list] listed spares in place as the spare list has them, [llength $flop_chains] flops on chains [join [lsort -integer $flop_chains] {, }] behind their listed flops, $read_cells other cells with read outputs"}]
}

# ROUTING LAYERS
# Signals and clocks route on M1 to M7, as the flow's settings say; only the supply uses M8 and M9.
set setting [exec grep -h set_routing_layers {*}[glob flow/*.tcl]]
set layers_ok [regexp -- {-signal M[12]-M7} $setting]
set high {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set layers {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        lappend layers [[$path cget -layer] getName]
        while {[$paths getNextShape $piece]} {
            lappend layers [[$piece cget -layer] getName]
        }
    }
    if {[regexp {M[89]|Pad} $layers]} {
        lappend high [$net getName]
    }
}
result routing_layers [expr {$layers_ok && ![llength $high]}] "flow setting '[string trim $setting]', [llength $high] signal nets above M7"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
