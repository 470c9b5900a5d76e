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

# GLOBAL ROUTE
# No layer adjustment: the trial route after the tree used at most 22% of any layer and had no overflow,
# while the stock 0.25 left two tracks over in the report region's west arm.
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack routed

# REPAIR ON ROUTED WIRES
# Slew and capacitance first, then setup and hold at both corners with the scan enable free, so that the
# scan heads whose hold the routed wires shortened get their cells too.
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 0
puts "repair on routed wires added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack repaired

save_stage 11_guides
write_verilog $::env(STAGE_DIR)/11_guides.v
