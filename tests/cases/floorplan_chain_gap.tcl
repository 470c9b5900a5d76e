# A damaged copy of the first placement, on which the floorplan check must fail with one functional flop on
# no chain: stage 100 of chain 15 is taken out, its successor's SI moved onto its own SI net and its own SI
# left open.
source tests/cases/scan_chain_walk.tcl

set gap_input [chain_stage 15 100]
set gap_flop [$gap_input getInst]
set next_input [next_scan_input [[$gap_flop findITerm QN] getNet]]
set gap_net [$gap_input getNet]
$gap_input disconnect
$next_input disconnect
$next_input connect $gap_net
puts "damage: [$gap_flop getName] taken out of chain 15, [[$next_input getInst] getName] follows its predecessor"
