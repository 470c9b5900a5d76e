# Scan input pins along a chain of the loaded block, for the damage cases of the floorplan check.
proc next_scan_input {net} {
    set start [$net getName]
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    error "no scan input follows $start"
}

# SI pin of the given stage of a chain, counted from 0 at scan_in.
proc chain_stage {chain stage} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set index 0} {$index <= $stage} {incr index} {
        set input [next_scan_input $net]
        set net [[[$input getInst] findITerm QN] getNet]
    }
    return $input
}
