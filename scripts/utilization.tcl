###############################################################################
# utilization.tcl  Utilization by the plan, and by sign-off
###############################################################################

source scripts/placed_design.tcl

# Cells with taps, tree and repair buffers; fill and decap left out.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![is_fill $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= $macro_area} {
    puts "FAIL: core of $core_area um2 holds no room beside the macros"
    exit 1
}

# The routed layout is held to the target within a point; a placed design,
# before the tree and repair, to the wider placement band.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
set margin [expr {$routed ? $routed_utilization_margin : $utilization_margin}]
set stage  [expr {$routed ? "routed" : "placed"}]

# Sign-off's utilisation_pct counts the macros with the cells over the core.
set plan    [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
set signoff [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set low     [expr {100.0 * ($target_utilization - $margin)}]
set high    [expr {100.0 * ($target_utilization + $margin)}]
set verdict [expr {$plan >= $low && $plan <= $high ? "pass" : "FAIL"}]
puts [format "utilization: %.1f um2 of cells and %.1f um2 of taps over %.1f um2 of core outside the macros" \
    $cell_area $tap_area [expr {$core_area - $macro_area}]]
puts [format "utilization: %s, %.1f%% of the core outside the macros (target %.0f%%, band %.0f-%.0f%%), utilisation_pct %.1f%%: %s" \
    $stage $plan [expr {100.0 * $target_utilization}] $low $high $signoff $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
