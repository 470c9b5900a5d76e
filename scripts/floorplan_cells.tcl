set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeram7_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SEEDS
# Only registers, clock gates and SRAMs keep their unit's name in the flat netlist. Each logic cell takes the
# unit of the first of them that it feeds, found by walking back from their inputs.
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
    }
    if {[regexp {^(u_[a-z_]+)} [$inst getName] -> name]} {
        dict set unit [$inst getName] $name
        lappend queue $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z_]+)} [$inst getName] -> name]} {
        dict set unit [$inst getName] $name
        lappend queue $inst
    }
}

# BACKWARD WALK
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set name [dict get $unit [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $unit [$source getName]] || [$master isBlock] || [$master isSequential]} {
                    continue
                }
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    dict set unit [$source getName] clock
                    continue
                }
                dict set unit [$source getName] $name
                lappend next $source
            }
        }
    }
    set queue $next
}

# TABLE
set table [open $::env(TABLE) w]
set box [$block getDieArea]
puts $table [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f" 0 0 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ni {CORE BLOCK} && ![$master isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    set name [expr {[dict exists $unit [$inst getName]] ? [dict get $unit [$inst getName]] : "other"}]
    if {[string match spare_* [$inst getName]]} {
        set name spare
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $kind $name [expr {double([$bbox xMin]) / $dbu}] \
                     [expr {double([$bbox yMin]) / $dbu}] [expr {double([$bbox xMax]) / $dbu}] \
                     [expr {double([$bbox yMax]) / $dbu}] [$inst getName]]
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            puts $table [format "pin\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" [$bterm getName] [expr {double([$shape xMin]) / $dbu}] \
                             [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}] \
                             [expr {double([$shape yMax]) / $dbu}] [[$shape getTechLayer] getName]]
        }
    }
}
close $table
