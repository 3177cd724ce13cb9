###############################################################################
# spare_faults.tcl  Faulty copies of a layout with spare cells
###############################################################################

# Run in the copy that built the layout, with the layout tool, BAD_DEF=FILE
# and any of the changes below. Cells are named as in the netlist
# (u_engine/spare_05_nand2_0), with or without escaped slashes.
#   REMOVE="07 12"                                engine groups taken out
#   UNTIE="u_engine/spare_05_nand2_0:A"           pins disconnected
#   MOVE="u_engine/spare_01_nand2_0:43.254:6.21"  cells moved to X:Y um
#   CONNECT="CELL:PIN=CELL:PIN"                   pins onto another's net
#   GROUND="u_engine/spare_05_nand2_0:VDD_SW"     ground pins onto a supply net
#   LOAD="u_engine/spare_01_flop"                 the nearest ordinary inverter
#                                                 moved onto each flop's QN
#   UNCHAIN="u_engine/spare_01_flop"              flops taken off a chain
# The floorplan check must fail on each copy written here.

source flow/common.tcl
read_libraries
read_db build/flow/final.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

proc changes {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc cell_named {name} {
    set escaped [string map {/ \\/ [ \\[ ] \\]} [string map {\\ {}} $name]]
    set inst [[ord::get_db_block] findInst $escaped]
    if {$inst eq "NULL"} { error "spare_faults: no cell $name" }
    return $inst
}

proc pin_named {text} {
    lassign [split $text :] name term
    set iterm [[cell_named $name] findITerm $term]
    if {$iterm eq "NULL"} { error "spare_faults: no pin $text" }
    return $iterm
}

# The flop's scan output loads moved onto its scan input's net, which joins
# its neighbours on the chain.
proc close_chain {flop} {
    set previous [[$flop findITerm SI] getNet]
    foreach load [[[$flop findITerm QN] getNet] getITerms] {
        if {[$load getInst] eq $flop} continue
        $load disconnect
        $load connect $previous
    }
}

# -----------------------------------------------------------------------------
# Groups removed
# -----------------------------------------------------------------------------

foreach group [changes REMOVE] {
    set flop [$block findInst "u_engine\\/spare_${group}_flop"]
    if {$flop eq "NULL"} { error "spare_faults: no group $group" }
    close_chain $flop
    foreach inst [$block getInsts] {
        if {[string match "u_engine\\\\/spare_${group}_*" [$inst getName]]} { odb::dbInst_destroy $inst }
    }
}

# -----------------------------------------------------------------------------
# Pins untied
# -----------------------------------------------------------------------------

foreach pin [changes UNTIE] {
    [pin_named $pin] disconnect
}

# -----------------------------------------------------------------------------
# Cells moved
# -----------------------------------------------------------------------------

# The cell takes the orientation of the row that it lands in. A FIRM cell
# refuses a new origin, so it is moved as PLACED and then given its status
# back, which keeps a spare fixed.
foreach move [changes MOVE] {
    lassign [split $move :] name x y
    set inst [cell_named $name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set target NULL
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} { set target $row }
    }
    if {$target eq "NULL"} { error "spare_faults: no row starts at $y" }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [$target getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# -----------------------------------------------------------------------------
# Pins reconnected
# -----------------------------------------------------------------------------

# A source pin without a net, such as a free spare's output, gets a new one.
# A pin moved onto a supply net is marked special, so that the DEF lists it
# with that net's connections.
set added 0
foreach pair [changes CONNECT] {
    lassign [split $pair =] target source
    set pin  [pin_named $target]
    set from [pin_named $source]
    set net  [$from getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block spare_fault_[incr added]]
        $from connect $net
    }
    $pin disconnect
    $pin connect $net
    if {[$net isSpecial]} { $pin setSpecial }
}

# -----------------------------------------------------------------------------
# Ground pins moved
# -----------------------------------------------------------------------------

foreach move [changes GROUND] {
    lassign [split $move :] name supply
    set pin [pin_named $name:VSS]
    set net [$block findNet $supply]
    if {$net eq "NULL" || ![$net isSpecial]} { error "spare_faults: no supply net $supply" }
    $pin disconnect
    $pin connect $net
    $pin setSpecial
}

# -----------------------------------------------------------------------------
# Flop outputs given a load
# -----------------------------------------------------------------------------

# The inverter is a plain one of the logic: no spare, and neither on a clock
# net nor on a chain link, so that the check cannot take it for part of the
# flop's own link.
foreach name [changes LOAD] {
    set flop [cell_named $name]
    set output [[$flop findITerm QN] getNet]
    set place [$flop getBBox]
    set nearest {}
    foreach inst [$block getInsts] {
        if {![string match INV* [[$inst getMaster] getName]] || [string match *spare_* [$inst getName]]} continue
        set input [$inst findITerm A]
        set driven [$inst findITerm Y]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} continue
        if {$driven eq "NULL" || [$driven getNet] eq "NULL"} continue
        if {"SI" in [lmap load [[$driven getNet] getITerms] { [$load getMTerm] getName }]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$place xMin]) + abs([$box yMin] - [$place yMin])}]
        if {![llength $nearest] || $distance < [lindex $nearest 1]} { set nearest [list $inst $distance] }
    }
    if {![llength $nearest]} { error "spare_faults: no inverter to load $name" }
    set input [[lindex $nearest 0] findITerm A]
    $input disconnect
    $input connect $output
    puts "spare_faults: [string map {\\ {}} [[lindex $nearest 0] getName]]/A moved onto $name/QN"
}

# -----------------------------------------------------------------------------
# Flops taken off their chain
# -----------------------------------------------------------------------------

foreach name [changes UNCHAIN] {
    set flop [cell_named $name]
    close_chain $flop
    set output [[$flop findITerm QN] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm QN] disconnect
    odb::dbNet_destroy $output
}

write_def $::env(BAD_DEF)
