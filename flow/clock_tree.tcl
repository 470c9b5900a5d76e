source flow/corners.tcl
source flow/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set bbox [[$iterm getInst] getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# GATED COMPUTE CLOCK
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[net_of $inst CLK] getName] eq "clk"} {
        lappend gated_nets [net_of $inst GCLK]
    }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own and clock them well before the registers, which
# costs hold buffers at every SRAM input. Their pins are taken off the clock here and hung on the registers'
# own tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# SPARE FLOPS
# The spare stage holds every spare with dont_touch, but the tree builder stops on a held sink, and the trunk
# moves every load of the clk net. The spare flops are released for the trunk and the trees alone, and held
# again before any sizing or repair.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend spare_flops $inst
        $inst setDoNotTouch 0
    }
}

# TRUNK
# The compute clock enters on the south edge under the lane array. Its trunk runs straight north on the pin's
# column to the level of the mean of its registers, with a buffer every 30 um or less, and the tree is built
# from the last one.
set sink_y {}
foreach net [concat [$block findNet clk] $gated_nets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend sink_y [lindex [location $iterm] 1]
        }
    }
}
set trunk_top [expr {min([tcl::mathop::+ {*}$sink_y] / [llength $sink_y], $core_notch_y - 5.0)}]
set trunk_x [expr {double([[[$block findBTerm clk] getBBox] xMin]) / $dbu}]
set trunk_bottom [expr {$core_bottom + 1.0}]
set trunk_steps [expr {int(ceil(($trunk_top - $trunk_bottom) / 30.0))}]
set tap clk
set trunk_cells {}
for {set step 0} {$step <= $trunk_steps} {incr step} {
    set y [expr {$trunk_bottom + $step * ($trunk_top - $trunk_bottom) / $trunk_steps}]
    set buffer [insert_buffer -net $tap -buffer_cell BUFx12f_ASAP7_75t_L -location [list $trunk_x $y] \
                    -buffer_name clk_trunk -net_name clk_trunk]
    lappend trunk_cells $buffer
    set tap [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

# The port's net is kept too, or the tree builder puts a root buffer of its own in front of the trunk.
set_dont_touch $trunk_cells
set_dont_touch [get_nets clk]
puts "trunk: [llength $trunk_cells] buffers at x $trunk_x um from y $trunk_bottom to [format %.2f $trunk_top] um, tap net $tap"

# TREES
# Built from the clock ports, so that the branches behind the clock gates are balanced against the free ones,
# which a list of nets to build on would not do. The trunk stays as placed. The constraints hold every pin of
# the clock networks to 60 ps at every corner. The builder aims at the register pins alone, at the slow
# corner, and its skew is held to the 30 ps that registers on port paths may stand from the mean.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -no_inverters -max_sink_slew 60 -max_skew 30
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
puts "spare flops held again after the trees: [llength $spare_flops]"

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own, of the size of the free compute tree's leaf whose driver is nearest
# to its clock pin, fed from that leaf's parent net and placed at the pin. Hung directly on the leaf, the far
# profile SRAM slowed the edges of its neighbours' registers to 90 ps.
set leaves {}
set queue [list [$block findNet $tap]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
            set leaf 1
        } elseif {[string match BUF* [$master getName]]} {
            lappend queue [net_of [$iterm getInst] Y]
        }
    }
    if {$leaf} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list [$iterm getInst] [location $iterm]]
            }
        }
    }
}
foreach entry $sram_clocks {
    lassign $entry iterm name
    if {$name ne "clk"} {
        $iterm connect [$block findNet $name]
        continue
    }
    lassign [location $iterm] x y
    set distance Inf
    foreach leaf $leaves {
        lassign $leaf driver place
        set gap [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$gap < $distance} {
            set best $driver
            set distance $gap
        }
    }
    $iterm connect [net_of $best A]
    set sram [[$iterm getInst] getName]
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.0 : -1.0}]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $sram/clk] \
        -location [list [expr {$x + $side}] $y] -buffer_name sram_clock -net_name sram_clock
    puts "$sram clock from the parent of [$best getName] ([[$best getMaster] getName]), [format %.1f $distance] um away"
}

# TREE SLEW
# The builder takes the constraints' clock-path limit for its upper nets and the clock gates on them, but the
# SRAM buffers hung on afterwards weigh on nets that it sized without them, and each drives a 25 fF clock pin.
# Without this step their pins saw up to 88 ps at the slow corner. Every buffer that drives a pin over 4/5 of
# the 60 ps goes up a size, and is checked again, until none is over or the largest size is reached.
source flow/clock_pins.tcl
set tree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                    BUFx24_ASAP7_75t_L}
set slew_aim 48.0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach clock [all_clocks] {
        foreach entry [clock_network_pins [get_name $clock]] {
            set pin [lindex $entry 0]
            if {[get_property $pin slew_max] <= $slew_aim} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set resized 0
    foreach name [dict keys $drivers] {
        set size [lsearch $tree_sizes [get_property [get_cells $name] ref_name]]
        if {$size >= 0 && $size < [llength $tree_sizes] - 1 && ![[$block findInst $name] isDoNotTouch]} {
            replace_cell [get_cells $name] [lindex $tree_sizes [expr {$size + 1}]]
            incr resized
        }
    }
    puts "tree slew round $round: [dict size $drivers] drivers over $slew_aim ps, $resized sized up"
    if {!$resized} {
        break
    }
}
estimate_parasitics -placement
puts [clock_slew_line $slew_aim]

# PORT BUDGETS
# Port delays count from the mean arrival of the built tree, so the constraints are read again.
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "port delays of clk count from [get_full_name [lindex $clk_outside 3]], of hclk from [get_full_name [lindex $hclk_outside 3]]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup is repaired first with the scan enable held off, as functional timing has it. With the enable free, the
# timer read the full adders of the worst multiplier path some 30 ps faster, and repair stopped short of
# functional slack. The enable's buffer tree is kept meanwhile, since a held net has no timing and its buffers would be
# removed. A second pass with the enable free then mends the enable's own paths at the compute clock's rate.
set enable_tree {}
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"
            && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend enable_tree [get_cells [$inst getName]]
            lappend queue [net_of $inst Y]
        }
    }
}
set_dont_touch $enable_tree
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
unset_dont_touch $enable_tree
repair_timing -setup -setup_margin 5

# Hold at both corners, with the enable free, so that shift paths get their cells too. The SRAM inputs need
# some 50 ps of hold at the fast corner, so hold repair may also take the kit's delay cells, which the general
# rule against sub-unit drives bars. Those of the residual SRAMs stand in the channel that each pair's pins face.
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 10_cts
write_verilog $::env(STAGE_DIR)/10_cts.v
