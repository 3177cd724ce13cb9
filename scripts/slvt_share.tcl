###############################################################################
# slvt_share.tcl  Share of SLVT cells in the placed design
###############################################################################

source scripts/placed_design.tcl

# Logic cells only: macros, taps, fill and decap are no choice of Vt.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [is_fill $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
    puts "FAIL: no logic cells"
    exit 1
}

set share   [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= 100.0 * $slvt_limit ? "pass" : "FAIL"}]
puts [format "slvt: %d of %d cells, %.1f%% (at most %.0f%%): %s" $slvt $cells $share [expr {100.0 * $slvt_limit}] $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
