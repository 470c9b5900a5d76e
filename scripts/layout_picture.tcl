set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeram7_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(DEF)

# UNITS BY COLOUR
# Only registers keep their unit's name in the flat netlist, so the colours show where each unit's registers
# lie: lanes green, sequence generator, despread and sequencer yellow, regenerate-subtract cyan, peak, profile
# and report magenta, ingress and residual buffer red, AHB and configuration dark green.
set groups {
    0 {u_lane_array.*}
    1 {u_seq_gen.* u_despread.* u_engine_seq.*}
    2 {u_regen_subtract.*}
    3 {u_peak_rsrp.* u_profile_store.* u_report_fifo.*}
    4 {u_tone_ingress.* u_residual_buffer.*}
    5 {u_ahb_slave.* u_config_regs.*}
}

# Highlights work only in the viewer, which draws here without a window. The supply straps are left out, since
# they would cover the placement. A routed layout shows its signal and clock wires too.
proc draw {groups} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    if {[info exists ::env(ROUTED)]} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
    }
    gui::clear_selections
    gui::fit
    save_image -width 600 $::env(IMAGE)
}

gui::show [list draw $groups] false
