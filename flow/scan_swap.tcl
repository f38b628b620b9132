source flow/settings.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
lassign [pad_core_net scan_en] scan_en_pin scan_en_net

# SCAN FLOPS
# Every flop is replaced by its scan twin with the same name and connections. The database cannot
# swap masters whose pins differ, so the twin is made beside the flop and takes over its nets.
# Its enable goes to scan_en at once, and its scan input is left open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name.scan]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$twin findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_en_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

set plain [llength [lmap inst [$block getInsts] {
    if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
    set inst
}]]
puts "SCAN SWAP $swapped flops replaced, $plain left"
if {$plain} {
    error "$plain flops have no scan twin"
}

save_stage 2_scan_swap
