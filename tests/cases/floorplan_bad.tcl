# A damaged copy of the first placement, on which the floorplan check must fail: the second SRAM of set 0
# turned to face west, tone_valid moved to the south edge on M4, and the last stage of chain 3 cut out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *set0_bank1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

set pin [lindex [[$block findBTerm tone_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
$pin setPlacementStatus NONE
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 20000 0 20084 24
$pin setPlacementStatus PLACED

set port [$block findBTerm "scan_out\[3\]"]
set net [$port getNet]
$port disconnect
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        $port connect [[[$iterm getInst] findITerm QN] getNet]
    }
}
