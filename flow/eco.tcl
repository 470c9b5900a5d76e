set clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {label} {
    foreach corner {SS FF} {
        puts [format "%s %s setup %.1f hold %.1f" $label $corner \
                  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# EXTRACTED PARASITICS
# Read from the SPEF that OpenROAD extracts from the routed stage as sign-off does (flow/extract.tcl), since the
# router's own extraction reads 9% more capacitance from the same rules. The kit has one set of rules, so both
# corners read the same file. The port budgets count from the mean clock arrival, so the constraints are read
# again on the extracted wires, and the SPEF after them, in sign-off's order.
proc read_extraction {} {
    foreach corner {SS FF} {
        read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
    }
}
read_extraction
read_sdc constraints/func.sdc
read_extraction
report_slack routed

# REPAIR
# Hold at the scan chain heads and the profile SRAM's inputs, which the routed wires made faster than the
# global route's estimate. Fill comes out first to give the new cells room, and goes back after.
remove_fillers
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3
puts "routed repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
optimize_mirroring
global_route -end_incremental

# FILL AND ROUTE
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $::env(STAGE_DIR)/13_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

save_stage 13_eco
write_verilog $::env(STAGE_DIR)/13_eco.v
