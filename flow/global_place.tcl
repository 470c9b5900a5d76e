source flow/setup.tcl

# GLOBAL PLACEMENT
set regions [expr {[info exists ::env(REGIONS)] && $::env(REGIONS)}]
if {$regions} {
    source flow/regions.tcl
}
global_placement -timing_driven -density 0.62
if {$regions} {
    remove_fences
}

# FIRST REPAIR
# Slew, capacitance and fan-out, which also builds the scan enable's buffer tree.
estimate_parasitics -placement
repair_design

save_stage 7_global
