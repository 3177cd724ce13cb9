###############################################################################
# pdn.tcl  Supply connections, power grid and early drop estimate
###############################################################################

source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

connect_supplies

set strip [lindex [[$block findRegion strip] getBoundaries] 0]
set core  [$block getCoreArea]
# The supply region reaches half a row past the fence, so that the shared VSS
# rail on the strip's edge belongs to the strip grid and gets its vias.
set supply_region [odb::dbRegion_create $block strip_supply]
odb::dbBox_create $supply_region [$strip xMin] [$strip yMin] [$strip xMax] [expr {[$strip yMax] + round(0.135 * $dbu)}]

set_voltage_domain -name Core -power VDD_SW  -ground VSS
set_voltage_domain -name AON  -power VDD_AON -ground VSS -region strip_supply

# -----------------------------------------------------------------------------
# Engine grid
# -----------------------------------------------------------------------------

# M8 straps of 1.8 um and M9 straps of 1.7 um at an 8 um pitch cover 45% and
# 42.5% of each layer with VDD_SW and VSS, before the strip and macros cut them.
# Wires over 1 um wide need 1 um of space on M8 and M9, so each M9 pair is
# drawn 1.2 um apart, which leaves a 3.4 um gap centred on every 80 um, at
# x = 20 + 80k, where the VDD_AON feeds climb from the strip to their bumps.
define_pdn_grid -name engine -voltage_domains Core -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.50
add_pdn_stripe -grid engine -layer M7 -width 0.544               -pitch 10.8 -offset 2.00
add_pdn_stripe -grid engine -layer M8 -width $m8_width          -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid engine -layer M9 -width 1.7 -spacing 1.2    -pitch 8.0  -offset 5.47

add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Strip grid
# -----------------------------------------------------------------------------

# VSS straps on M9 repeat the engine's columns, and are bridged into them
# below, so that the ground is one piece of metal. The M8 straps stay under
# 0.8 um, where 0.5 um of space between them is enough.
define_pdn_grid -name strip -voltage_domains AON -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.50
add_pdn_stripe -grid strip -layer M7 -width 0.544               -pitch 10.8 -offset 2.00
add_pdn_stripe -grid strip -layer M8 -width 0.8                 -pitch 2.70 -offset 0.50
add_pdn_stripe -grid strip -layer M9 -width 1.7 -nets VSS       -pitch 8.0  -offset 5.47

add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The memories bring VDD and VSS on M4 stripes: M5 straps over each join them.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains Core -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.50
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# A profile macro draws about 5 mA from under 90 um2, and one engine M6
# strap a net crossing it left that current to spread sideways to a single
# M7 strap. Its own M6 and M7 straps take it straight up to M8. The macros
# shut M2 and M4, so wires cross them on M6, and straps at half this M6
# pitch took two thirds of its tracks and overflowed global routing there.
define_pdn_grid -name profiles -macro -cells {fakeram7_.*} -voltage_domains Core -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid profiles -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 0.50
add_pdn_stripe -grid profiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.304 -offset 0.20
add_pdn_stripe -grid profiles -layer M7 -width 0.544 -spacing 0.416 -pitch 2.70  -offset 0.50
add_pdn_connect -grid profiles -layers {M4 M5}
add_pdn_connect -grid profiles -layers {M5 M6}
add_pdn_connect -grid profiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid profiles -layers {M7 M8}

pdngen

# pdngen trims each grid short of the strip's edge: bridge every M9 VSS strap
# of the strip into the engine's strap that continues it.
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
set m9 [[ord::get_db_tech] findLayer M9]
set m8 [[ord::get_db_tech] findLayer M8]
set straps {}
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
    }
}
foreach lower $straps {
    lassign $lower x0 x1 y0 y1
    if {$y1 > [$strip yMax] + $dbu} continue
    foreach upper $straps {
        if {[lindex $upper 0] != $x0 || [lindex $upper 2] < $y1} continue
        odb::dbSBox_create $ground $m9 $x0 [expr {$y1 - $dbu / 2}] $x1 [expr {[lindex $upper 2] + $dbu / 2}] STRIPE
    }
}

# Each VDD_AON bump sits 20 um up, above the strip. An M9 feed climbs to it
# in the engine grid's gap at x = 20 + 80k and drops onto the strip's M8. Each
# via array is centred in its crossing and kept inside the M8 strap, since a
# cut's enclosure past the strap's edge leaves a step shorter than the rule.
set die [$block getDieArea]
set feeds [odb::dbSWire_create [$block findNet VDD_AON] ROUTED]
set via [[ord::get_db_tech] findVia VIA89]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_size  [expr {round(0.040 * $dbu)}]
set wide_spacing [expr {round(1.0 * $dbu)}]
proc cut_centres {from to pitch size} {
    set count [expr {($to - $from - $size) / $pitch + 1}]
    set first [expr {($from + $to) / 2 - ($count - 1) * $pitch / 2}]
    set centres {}
    for {set k 0} {$k < $count} {incr k} { lappend centres [expr {$first + $k * $pitch}] }
    return $centres
}
for {set x $bump_origin} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 2.0 * $bump_pitch}]} {
    set x0 [expr {round(($x - 0.5) * $dbu)}]
    set x1 [expr {round(($x + 0.5) * $dbu)}]
    foreach strap $straps {
        if {[lindex $strap 1] + $wide_spacing > $x0 && [lindex $strap 0] - $wide_spacing < $x1} {
            error "pdn: the VDD_AON feed at $x um is closer than 1 um to a VSS strap on M9"
        }
    }
    odb::dbSBox_create $feeds $m9 $x0 [$strip yMin] $x1 [expr {round(($bump_origin + $bump_size / 2.0) * $dbu)}] STRIPE
    foreach wire [[$block findNet VDD_AON] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box xMin] > $x0 || [$box xMax] < $x1} continue
            foreach cx [cut_centres $x0 $x1 $cut_pitch $cut_size] {
                foreach cy [cut_centres [$box yMin] [$box yMax] $cut_pitch $cut_size] {
                    odb::dbSBox_create $feeds $via $cx $cy STRIPE
                }
            }
        }
    }
}
foreach wire [[$block findNet VDD_SW] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        for {set x $bump_origin} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 2.0 * $bump_pitch}]} {
            if {[$box xMax] + $wide_spacing > round(($x - 0.5) * $dbu) && [$box xMin] - $wide_spacing < round(($x + 0.5) * $dbu)} {
                error "pdn: the VDD_AON feed at $x um is closer than 1 um to a VDD_SW strap on M9"
            }
        }
    }
}

file mkdir $build_dir/reports
foreach net {VDD_SW VDD_AON VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}

# -----------------------------------------------------------------------------
# Early drop estimate
# -----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance; take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bumps on a 40 um grid, VDD_SW and VSS in a checkerboard; the south row's
# VDD_SW sites carry VDD_AON. Each feeds its strap crossings under the pad.
set sources {VDD_SW {} VDD_AON {} VSS {}}
for {set i 0} {$bump_origin + $i * $bump_pitch < [$die xMax] / double($dbu)} {incr i} {
    for {set j 0} {$bump_origin + $j * $bump_pitch < [$die yMax] / double($dbu)} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : ($j == 0 ? "VDD_AON" : "VDD_SW")}]
        dict lappend sources $net [list [expr {$bump_origin + $i * $bump_pitch}] [expr {$bump_origin + $j * $bump_pitch}]]
    }
}

# Peak power spread as the plan estimates it: each memory its own figure, the
# logic's share on the taps of its domain, in proportion to cell area.
set logic_mw $peak_power_mw
set aon_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set mw [dict get $macro_power_mw [$master getName]]
        set logic_mw [expr {$logic_mw - $mw}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
        continue
    }
    if {[is_physical_only $inst]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set all_area [expr {$all_area + $area}]
    if {[string match u_aon/* [plain_name $inst]]} { set aon_area [expr {$aon_area + $area}] }
}
set taps {VDD_SW {} VDD_AON {}}
foreach inst [$block getInsts] {
    if {[is_physical_only $inst]} { dict lappend taps [[[$inst findITerm VDD] getNet] getName] $inst }
}
set domain_mw [dict create VDD_AON [expr {$logic_mw * $aon_area / $all_area}]]
dict set domain_mw VDD_SW [expr {$logic_mw - [dict get $domain_mw VDD_AON]}]
dict for {net cells} $taps {
    foreach inst $cells {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $domain_mw $net] * 1e-3 / [llength $cells]}]
    }
}

set report [open $build_dir/reports/ir_floorplan.txt w]
puts $report [format "peak power %.1f mW: memories %.1f mW, logic %.2f mW on VDD_SW and %.2f mW on VDD_AON" \
    $peak_power_mw [expr {$peak_power_mw - $logic_mw}] [dict get $domain_mw VDD_SW] [dict get $domain_mw VDD_AON]]
puts $report [format "%-8s  %5s  %9s  %8s  %6s" net bumps "drop (mV)" "drop (%)" limit]
foreach net {VDD_SW VDD_AON VSS} {
    set file $build_dir/reports/bumps_$net.txt
    set out [open $file w]
    foreach bump [dict get $sources $net] {
        puts $out [format "%.2f, %.2f, %.1f, %.3f" {*}$bump $bump_size [expr {$net eq "VSS" ? 0.0 : $supply_volts}]]
    }
    close $out
    analyze_power_grid -net $net -vsrc $file -voltage_file $build_dir/reports/ir_$net.csv
    set worst 0.0
    set csv [open $build_dir/reports/ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VSS" ? $volts : $supply_volts - $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $csv
    puts $report [format "%-8s  %5d  %9.2f  %8.2f  %6.1f" $net [llength [dict get $sources $net]] \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_volts}] $ir_limit_pct]
}
close $report
puts [exec cat $build_dir/reports/ir_floorplan.txt]

save_stage pdn
