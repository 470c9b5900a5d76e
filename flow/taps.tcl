source flow/setup.tcl

# TAPS
# Taps every 25 um in alternate rows, as endcaps too, with rows cut 2 um around each SRAM for its halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

save_stage 4_taps
