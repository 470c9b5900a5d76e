set clock_tree_built 1
set timing_model 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set views $::env(STAGE_DIR)
set name cli_rsrp_[string tolower $corner]

# PARASITICS
# Extracted from the routed wires and read back from the SPEF, as sign-off reads them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$name.spef
read_spef $views/$name.spef

# TIMING MODEL
# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output times.
write_timing_model -library_name $name $views/$name.lib

if {$corner eq "SS"} {
    # ABSTRACT AND NETLIST
    write_abstract_lef -bloat_occupied_layers $views/cli_rsrp.lef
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
