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

# Sign-off's utilisation_pct counts the macros with the cells over the core.
set plan    [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
set signoff [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set low     [expr {100.0 * ($target_utilization - $utilization_margin)}]
set high    [expr {100.0 * ($target_utilization + $utilization_margin)}]
set verdict [expr {$plan >= $low && $plan <= $high ? "pass" : "FAIL"}]
puts [format "utilization: %.1f%% of the core outside the macros (target %.0f%%, band %.0f-%.0f%%), utilisation_pct %.1f%%: %s" \
    $plan [expr {100.0 * $target_utilization}] $low $high $signoff $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
