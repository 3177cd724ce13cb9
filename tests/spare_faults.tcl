###############################################################################
# spare_faults.tcl  Faulty copies of a layout with spare cells
###############################################################################

# Run in the copy that built the layout, with the layout tool:
#   REMOVE="07 12" UNTIE="u_engine\/spare_05_nand2_0:A" BAD_DEF=FILE
# REMOVE takes out whole engine groups and closes their chains around the
# flop; UNTIE disconnects single pins. The floorplan check must fail on
# each copy written here.

source flow/common.tcl
read_libraries
read_db build/flow/final.odb

set block [ord::get_db_block]
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Groups removed
foreach group [expr {[info exists ::env(REMOVE)] ? $::env(REMOVE) : ""}] {
    set flop [$block findInst "u_engine\\/spare_${group}_flop"]
    if {$flop eq "NULL"} { error "spare_faults: no group $group" }
    set previous [[$flop findITerm SI] getNet]
    foreach load [[[$flop findITerm QN] getNet] getITerms] {
        if {[$load getInst] eq $flop} continue
        $load disconnect
        $load connect $previous
    }
    foreach inst [$block getInsts] {
        if {[string match "u_engine\\\\/spare_${group}_*" [$inst getName]]} { odb::dbInst_destroy $inst }
    }
}

# Pins untied
foreach pin [expr {[info exists ::env(UNTIE)] ? $::env(UNTIE) : ""}] {
    lassign [split $pin :] name term
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare_faults: no cell $name" }
    [$inst findITerm $term] disconnect
}

write_def $::env(BAD_DEF)
