set clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Every gap in the rows is filled, so that wells and implants run unbroken. The fill goes in ahead of the
# router, which then sees the decap cells' metal.
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals stay on M2 to M7. M1 carries the rails and the cells' own pins only.
detailed_route -output_drc $::env(STAGE_DIR)/12_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

save_stage 12_route
write_verilog $::env(STAGE_DIR)/12_route.v
