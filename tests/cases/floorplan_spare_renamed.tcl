# A damaged copy of the first placement, on which the floorplan check must fail: the functional flop that
# the chain gap case takes out of chain 15 is also renamed to the spare prefix, so only its loads and its
# untied inputs show that it is no spare.
source tests/cases/floorplan_chain_gap.tcl

$gap_flop rename spare_bus0_flop_4
puts "damage: renamed to [$gap_flop getName]"
