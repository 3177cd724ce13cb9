###############################################################################
# scan_swap.tcl  Replace flops by scan flops
###############################################################################

source flow/common.tcl
open_stage pdn

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx1 stores !D at QN, and SDFHx1 with SE low does the same, so D, CLK
# and QN keep their nets. SI stays open until the chains are stitched. The
# database swaps only masters of equal pin count, so each flop is made anew
# under its own name.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {[regexp $scan_excluded [plain_name $inst]]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set scan [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}
puts "scan: $swapped flops swapped to $scan_cell, $kept left out"

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && ![regexp $scan_excluded [plain_name $inst]]} {
        error "scan: [plain_name $inst] is a $name, which has no scan twin"
    }
}

connect_supplies
save_stage scan_swap
