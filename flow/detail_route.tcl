set clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Every gap in the rows is filled, decap first where it fits, so that wells and implants run unbroken. Gaps
# beside SLVT cells take SLVT fill, to keep their implant whole. The fill goes in ahead of the router, which
# then sees the decap cells' metal.
set fillers {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals stay on M2 to M7. M1 carries the rails and the cells' own pins only.
detailed_route -output_drc $::env(STAGE_DIR)/12_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

save_stage 12_route
write_verilog $::env(STAGE_DIR)/12_route.v
