source flow/setup.tcl

# SCAN FLOPS
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of its drive and threshold, under its own name. The scan
# flops have no asynchronous reset, so the reset synchronizers and the AHB front end stay as they are. Scan
# inputs are joined when the chains are stitched after the first placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [lmap term {CLK D QN} {[$inst findITerm $term] getNet}]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach term {CLK D QN} net $nets {
        [$scan_inst findITerm $term] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

save_stage 6_scan
