# INSTANCES
set cli_rsrp_blocks [get_cells -hierarchical -filter "ref_name == cli_rsrp"]
set cli_rsrp_resets {}
foreach block $cli_rsrp_blocks {
    lappend cli_rsrp_resets [get_full_name $block]/rst_n [get_full_name $block]/hresetn
}
set cli_rsrp_resets [get_pins $cli_rsrp_resets]

# VARIATION
# The models' delay arcs carry no on-chip variation, while their setup, hold and reset values already hold the
# block's 5%. Derate the arcs of every instance by 5% at each corner, as the block was signed off.
set_timing_derate -early 0.95 -cell_delay $cli_rsrp_blocks
set_timing_derate -late 1.05 -cell_delay $cli_rsrp_blocks

# RESETS
# rst_n and hresetn assert at any time and are bounded in delay only, to 1 ns from the reset's source. Each
# model's recovery arc on these pins holds the delay from the pin to the block's furthest reset endpoint, so
# the bound ends at the pins and replaces the recovery check there. No removal is required.
set_max_delay 1000 -ignore_clock_latency -to $cli_rsrp_resets
set_false_path -hold -through $cli_rsrp_resets
