# OUTLINE
# An L: the north-east corner, 40% of the width by 45% of the height, is cut out. Every corner lies on the
# site and row grid, counted from the die's origin.
set site_width 0.054
set row_height 0.27
set die_width [expr {3029 * $site_width}]
set die_height [expr {630 * $row_height}]
set notch_x [expr {round(0.6 * $die_width / $site_width) * $site_width}]
set notch_y [expr {round(0.55 * $die_height / $row_height) * $row_height}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]

proc snap {value step} {
    expr {round($value / $step) * $step}
}
