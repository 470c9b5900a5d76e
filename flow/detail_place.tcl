source flow/setup.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own. The scan outputs are joined to their chains only now, so the
# ports are buffered after stitching.
buffer_ports

# Later repairs rebuffer a port net that has a long way to go, which leaves the port driving logic directly. The
# nets between the ports and their buffers are kept as they are.
# The supply ports stay free, since a held supply net takes no global connection.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk hclk}} {
        lappend port_nets [get_nets -of_objects [get_ports [$bterm getName]]]
    }
}
set_dont_touch $port_nets

# REPAIR
# Slew, capacitance and fan-out again, now with the scan wiring, whose ends can run a long way to the ports.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 9_placed
write_verilog $::env(STAGE_DIR)/9_placed.v
