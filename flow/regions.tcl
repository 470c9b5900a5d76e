# REGIONS OF THE FLOORPLAN
# Each unit gets a fence for the global placement, so that its cells follow the plan's data flow. The fences
# are taken off again before repair, because repair buffers join no group and would be pushed out of every
# fence. Legalization then moves cells only a little from where the fences put them.
source flow/outline.tcl
source flow/region_boxes.tcl
set block [ord::get_db_block]

# UNITS BY NAME
# Registers and clock gates keep their unit's instance name in the flat netlist. Each SRAM counts with the
# unit that drives its pins.
set group_of [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set group_of $inst [expr {[$master getName] eq "fakeram7_128x64" ? "report" : "ingress"}]
        lappend queue $inst
        continue
    }
    if {!([$master isSequential] || [string match ICG* [$master getName]])
        || ![regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
        continue
    }
    dict for {group units} $region_units {
        if {$unit in $units} {
            dict set group_of $inst $group
        }
    }
    foreach {pattern group} $moved_registers {
        if {[string match $pattern [$inst getName]]} {
            dict set group_of $inst $group
        }
    }
    if {[dict exists $group_of $inst]} {
        lappend queue $inst
    }
}

# Logic in front of an output port goes with the unit beside the port's pins.
set port_group {ahb_ bus scan_ bus rpt_ report tone_ ingress}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach {prefix group} $port_group {
        if {[string match $prefix* [$port getName]]} {
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                if {[$driver isOutputSignal] && ![dict exists $group_of $inst] && [[$inst getMaster] getType] eq "CORE"
                    && ![[$inst getMaster] isSequential]} {
                    dict set group_of $inst $group
                    lappend queue $inst
                }
            }
        }
    }
}

# INPUT CONES
# The logic in front of a register, SRAM or output joins its group. The search runs breadth first from all
# of them at once, so logic shared by two units goes with the nearer one.
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set group [dict get $group_of $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            set source [$driver getInst]
            set master [$source getMaster]
            if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock]
                || [$master getType] ne "CORE" || [dict exists $group_of $source]} {
                continue
            }
            dict set group_of $source $group
            lappend queue $source
        }
    }
}

# FENCES
# A fence that its cells would fill beyond 65% of its rows stops the run.
dict for {group boxes} $region_boxes {
    set region [odb::dbRegion_create $block $group]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
    odb::dbGroup_create $region $group
    dict set count $group 0
    dict set area $group 0.0
}
dict for {inst group} $group_of {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        [$block findGroup $group] addInst $inst
        dict incr count $group
        dict set area $group [expr {[dict get $area $group]
                                    + [region_microns [$master getWidth]] * [region_microns [$master getHeight]]}]
    }
}
dict for {group boxes} $region_boxes {
    set rows [row_area $boxes]
    set density [expr {[dict get $area $group] / $rows}]
    puts [format "fence %-10s %6d cells %6.0f um2 over %6.0f um2 of rows, %.1f%%" $group [dict get $count $group] \
              [dict get $area $group] $rows [expr {100 * $density}]]
    if {$density > 0.65} {
        error "the $group fence would be [format %.1f [expr {100 * $density}]]% full"
    }
}

# LIFTING THE FENCES
# Buffers that the timing-driven placer adds join no fence, so it crowds them into the gaps between fences.
# Each cell outside every fence is moved to the median of the pins it connects, three times over so that
# chains of such buffers straighten, and legalization takes it from there. Nets of more than 40 pins are left
# out, because a wide net would pull every such cell toward its middle.
proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc remove_fences {} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                dict set members $inst 1
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }

    set strays {}
    foreach inst [$block getInsts] {
        if {![dict exists $members $inst] && [$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getType] eq "CORE"} {
            lappend strays $inst
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst $strays {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        set bbox [[$other getInst] getBBox]
                        lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                        lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                    }
                }
                foreach port [$net getBTerms] {
                    set bbox [$port getBBox]
                    lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                    lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                }
            }
            if {[llength $xs]} {
                set master [$inst getMaster]
                $inst setLocation [expr {[median $xs] - [$master getWidth] / 2}] [expr {[median $ys] - [$master getHeight] / 2}]
            }
        }
    }
    puts "cells outside the fences moved to their pins: [llength $strays]"
}
