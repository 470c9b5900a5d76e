source flow/setup.tcl
source flow/outline.tcl

# DIE AND ROWS
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
              $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
