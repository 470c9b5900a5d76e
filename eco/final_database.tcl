source eco/libraries.tcl

# CHANGED LAYOUT
# The spliced DEF, read back: its database for the reports and the netlist for the checks.
read_def $::env(ECO_DEF)
write_db [file rootname $::env(ECO_DEF)].odb
write_verilog [file rootname $::env(ECO_DEF)].v
