set platform $::env(FLOW_HOME)/platforms/asap7

# From the clock tree on, timing is repaired at the slow and the fast corner in one session.
define_corners SS FF

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(STAGE_IN)
if {![info exists ::env(FUNCTIONAL_TIMING)]} {
    set scan_timed 1
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# CLOCK WIRES
# Clock nets are routed on M5 and above, so their estimates take M5's resistance (19 ohm/um) in place of the
# platform's 51.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# FILL CELLS
# Decap first where it fits. Gaps beside SLVT cells take SLVT fill, to keep their implant whole.
set fillers {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
