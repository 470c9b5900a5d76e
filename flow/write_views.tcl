set clock_tree_built 1
set timing_model 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set views $::env(STAGE_DIR)
set raw $views/raw
file mkdir $raw
set name cli_rsrp_[string tolower $corner]

# PARASITICS
# The routed stage's own extraction, made as sign-off makes it (flow/extract.tcl). The kit has one set of RC
# rules, so each corner's SPEF is the same file.
file copy -force [file rootname $::env(STAGE_IN)].spef $views/$name.spef
read_spef $views/$name.spef

# TIMING MODEL
# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output times.
write_timing_model -library_name $name $raw/$name.lib

# RESET BOUNDS
# The model writer drops the resets' delay bound and states each reset as a setup check against its clock,
# clock latency included. For each input transition, the bound less the slack at the port is the delay to the
# furthest reset endpoint with its recovery time, which the model's reset arcs carry in place of that check.
set reset_bound 1000.0
set channel [open $raw/${name}_resets.tsv w]
foreach port {rst_n hresetn} {
    foreach transition {0 5 10 20 40 80 160 320} {
        set_input_transition $transition [get_ports $port]
        puts $channel [join [list $port $transition \
            [format %.2f [expr {$reset_bound - [get_property [get_ports $port] slack_max_rise]}]] \
            [format %.2f [expr {$reset_bound - [get_property [get_ports $port] slack_max_fall]}]]] \t]
    }
    set_input_transition 0 [get_ports $port]
}
close $channel

if {$corner eq "SS"} {
    # ABSTRACT AND NETLIST
    # The abstract writer blocks the bounding box; the make rule cuts its obstructions back to the L.
    write_abstract_lef -bloat_occupied_layers $raw/cli_rsrp.lef
    write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $views/cli_rsrp.v

    # CONSTRAINTS
    # Each mode is read again, with the driving cell, after the parasitics, as sign-off reads it, so that the
    # port delays refer to registers chosen on the extracted tree. The first mode read replaces the one that
    # the timing model was written from.
    unset timing_model
    read_sdc -mode func constraints/func.sdc
    write_sdc -mode func $views/cli_rsrp.sdc
    read_sdc -mode shift constraints/shift.sdc
    write_sdc -mode shift $views/cli_rsrp_shift.sdc
}
