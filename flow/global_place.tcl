source flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62

# FIRST REPAIR
# Slew, capacitance and fan-out, which also builds the scan enable's buffer tree.
estimate_parasitics -placement
repair_design

save_stage 7_global
