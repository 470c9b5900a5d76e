set platform $::env(FLOW_HOME)/platforms/asap7

# The layout is built at the slow corner. Timing reports may also read the fast one (CORNER=FF).
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design cli_rsrp
}

# CONSTRAINTS
# The scan enable stays free while the layout is built, so that shift paths are timed and repaired with the
# functional ones. Reports of functional timing hold it off, as sign-off does.
if {![info exists ::env(FUNCTIONAL_TIMING)]} {
    set scan_timed 1
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# ROUTING LAYERS
# Signals and clocks stay on M7 and below; M8 and M9 carry the supply mesh. Tracks exist from the floorplan on.
if {[info exists ::env(STAGE_IN)]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
