# A damaged copy of the first placement, on which the floorplan check must fail: the first spare flop on
# hclk is stitched into chain 15 ahead of stage 100.
source tests/cases/scan_chain_walk.tcl

set block [ord::get_db_block]
set hclk_net [[$block findBTerm hclk] getNet]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]
        && [[$inst findITerm CLK] getNet] eq $hclk_net} {
        set spare $inst
        break
    }
}
set stage_input [chain_stage 15 100]
set chain_net [$stage_input getNet]
set spare_input [$spare findITerm SI]
$spare_input disconnect
$spare_input connect $chain_net
$stage_input disconnect
set spare_output [odb::dbNet_create $block spare_stitched]
[$spare findITerm QN] connect $spare_output
$stage_input connect $spare_output
puts "damage: [$spare getName] stitched into chain 15 ahead of [[$stage_input getInst] getName]"
