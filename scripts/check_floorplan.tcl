###############################################################################
# check_floorplan.tcl  Placed design against the floorplan and scan plan
###############################################################################

source flow/settings.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/detail_place.def"}]
if {![file exists $def]} {
    puts "FAIL: no placed design at $def"
    exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list { read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
foreach macro $macro_cells { read_lef $platform_dir/lef/$macro.lef }
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc um {value} { format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}] }

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization: %.1f um2 of cells over %.1f um2 of core outside the macros: %.1f%% (target %.0f%%)" \
    $cell_area [expr {$core_area - $macro_area}] [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {$utilization > $target_utilization + $utilization_margin} { fault "utilization above the target before clock tree and routing" }
if {$utilization < $target_utilization - $utilization_margin} { fault "utilization far below the target: the core is oversized" }
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $die_aspect) > 0.005} { fault [format "outline is %.3f:1, not %.1f:1" $aspect $die_aspect] }

# -----------------------------------------------------------------------------
# Macros: inside the core, no overlap, keep-outs, pins toward the logic
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
if {[llength $macros] != 12} { fault "[llength $macros] macros, not 12" }
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fault "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fault "$name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fault "$name overlaps [plain_name $other]"
        }
    }
    # Every pin of the kit's memories is on the master's left edge.
    set facing [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $center ? "east" : "west"}]
    if {$facing ne $wanted} { fault "$name has its pins facing $facing, away from the logic" }
}
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$b xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$b xMax] && [$b yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$b yMax]} {
            if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { incr crowded }
        }
    }
}
if {$crowded} { fault "$crowded cells stand inside a macro's keep-out" }

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr pins
            if {[$box yMin] != [$die yMin]} { fault "[$bterm getName] is not on the south edge" }
            if {[[$box getTechLayer] getName] ne $pin_layer} { fault "[$bterm getName] is on [[$box getTechLayer] getName]" }
        }
    }
}
puts "pins: $pins on the south edge checked"

# -----------------------------------------------------------------------------
# Always-on strip
# -----------------------------------------------------------------------------

set strip_top [expr {[$core yMin] + round($strip_rows * 0.270 * $dbu)}]
proc in_strip {inst} {
    global strip_top
    set b [$inst getBBox]
    expr {[$b yMin] < $strip_top}
}

proc supply_of {inst} {
    set power [$inst findITerm VDD]
    expr {$power eq "NULL" || [$power getNet] eq "NULL" ? "open" : [[$power getNet] getName]}
}

proc ground_of {inst} {
    set ground [$inst findITerm VSS]
    expr {$ground eq "NULL" || [$ground getNet] eq "NULL" ? "open" : [[$ground getNet] getName]}
}

proc is_clamp_input {iterm} {
    expr {[regexp {^u_aon/u_iso/u_clamp_[a-z_]+/bits\[[0-9]+\]\.u_and$} [plain_name [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "A"}
}

# Input ports that reach a gate of the strip through added cells serve it;
# the others are the engine's, whose input buffers stand in the strip but
# drive engine nets.
proc serves_strip {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set name [plain_name [$load getInst]]
                if {[string match u_aon/* $name]} { return 1 }
                if {[string match u_engine/* $name] || [dict exists $seen $name]} continue
                dict set seen $name 1
                foreach out [[$load getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return 0
}

# Always-on nets: driven by the strip's cells or by a port that serves it, or
# reaching a port, and on through every cell that is not the engine's.
set always_on   {}
set engine_port {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" || [serves_strip $net]} {
            dict set always_on [$net getName] 1
        } else {
            dict set engine_port [$net getName] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match u_aon/* [plain_name [$iterm getInst]]]} { dict set always_on [$net getName] 1 }
    }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match u_engine/* [plain_name $inst]]} continue
        set fed 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $always_on [[$iterm getNet] getName]]} { set fed 1 }
        }
        if {!$fed} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {![dict exists $always_on [[$iterm getNet] getName]]} {
                dict set always_on [[$iterm getNet] getName] 1
                set grown 1
            }
        }
    }
}

set strip_cells 0
set aon_cells   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name   [plain_name $inst]
    set inside [in_strip $inst]
    set supply [supply_of $inst]
    if {$inside} { incr strip_cells }
    if {$inside && $supply ne "VDD_AON"} { fault "$name in the strip is on $supply" }
    if {!$inside && $supply ne "VDD_SW"} { fault "$name outside the strip is on $supply" }

    if {[string match u_engine/* $name]} {
        if {$inside} { fault "$name of the engine stands in the strip" }
    } else {
        set wanted [string match u_aon/* $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set net_name [[$iterm getNet] getName]
            if {[dict exists $always_on $net_name] || [$iterm isInputSignal] && [dict exists $engine_port $net_name]} { set wanted 1 }
        }
        if {$wanted} { incr aon_cells }
        if {$wanted && !$inside} { fault "$name is on an always-on net or a port but stands outside the strip" }
    }

    # A cell on the switched supply may drive a clamp's data input, nothing
    # else on the strip's supply, and no port.
    if {$supply ne "VDD_SW"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { fault "$name on VDD_SW drives port [[lindex [$net getBTerms] 0] getName]" }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [supply_of [$load getInst]] eq "VDD_SW" || [is_clamp_input $load]} continue
            fault "$name on VDD_SW drives [plain_name [$load getInst]]/[[$load getMTerm] getName] on [supply_of [$load getInst]]"
        }
    }
}
puts "strip: $strip_cells cells in the strip, $aon_cells of them the strip's own, on always-on nets or at ports"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Buffers, inverters and delay cells by their pins, one signal in and one
# out: repair and hold fixing put clock inverters and delay cells of any name
# on the chains.
set passthrough {}
proc passthrough_input {inst} {
    global passthrough
    set master [$inst getMaster]
    if {![dict exists $passthrough [$master getName]]} {
        set inputs  0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { incr inputs }
            if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        }
        dict set passthrough [$master getName] [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
    }
    if {![dict get $passthrough [$master getName]]} { return NULL }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [passthrough_input $inst]}]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc scan_gate_input {iterm} {
    expr {[regexp {^(u_aon/u_iso/u_clamp_scan|u_engine/u_scan_gate|u_aon/u_scan_gate)/} [plain_name [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "A"}
}

# The next scan input on a net, searched breadth first through buffers,
# inverters, delay cells, the scan gates and the scan clamps; else the scan
# output port that it reaches. Repair and hold fixing add cells on a link,
# so the search goes 32 cells deep.
proc chain_next {net} {
    set front [list $net]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "SI"} { return [list flop [$load getInst]] }
            }
        }
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set buffer [expr {[passthrough_input $cell] ne "NULL"}]
                set clamp  [scan_gate_input $load]
                if {!$buffer && !$clamp} continue
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return {none {}}
}

set chained {}
for {set k 0} {$k <= $engine_chains} {incr k} {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set length 0
    set clocks {}
    set domains {}
    set last ""
    while 1 {
        lassign [chain_next $net] kind next
        if {$kind ne "flop"} break
        set name [plain_name $next]
        if {[dict exists $chained $name]} { fault "$name is on two chains"; set kind loop; break }
        dict set chained $name $k
        if {[regexp $scan_excluded $name]} { fault "$name of the power-state controller is on chain $k" }
        dict set clocks [clock_port [$next findITerm CLK]] 1
        dict set domains [lindex [split $name /] 0] 1
        set last $name
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} { fault "chain $k holds no flop"; continue }
    if {$kind ne "port" || $next ne "scan_out\[$k\]"} { fault "chain $k ends at $kind $next, not at scan_out\[$k\]" }
    if {[dict size $clocks] != 1} { fault "chain $k crosses clocks: [dict keys $clocks]" }
    if {[dict size $domains] != 1} { fault "chain $k crosses domains: [dict keys $domains]" }
    if {[string match */stage1_q* $last]} { fault "chain $k ends on the synchronizer stage $last" }
    set wanted [expr {$k < $engine_chains ? "clk u_engine" : "hclk u_aon"}]
    if {"[dict keys $clocks] [dict keys $domains]" ne $wanted} { fault "chain $k is on [dict keys $clocks] [dict keys $domains], not $wanted" }
    puts "chain $k: $length flops on [dict keys $clocks], ends at $last"
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [plain_name $inst]]} {
        fault "scan flop [plain_name $inst] is on no chain"
    }
}

# Every other register is on a chain too, but the controller's and those
# that an ECO keeps off the chains on purpose (SCAN_EXEMPT, a pattern).
set exempt [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : ""}]
set unscanned 0
set exempted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [plain_name $inst]
    if {[dict exists $chained $name] || [regexp $scan_excluded $name]} continue
    if {$exempt ne "" && [regexp $exempt $name]} {
        incr exempted
        continue
    }
    fault "register $name is on no chain"
    incr unscanned
}
puts "chains: $unscanned registers off the chains, $exempted exempted by SCAN_EXEMPT"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spare groups are checked wherever the layout holds one or the settings
# plan them: groups and their mix, count, reach, domain, ties, outputs, and
# each spare flop's chain, clock, enable and data input.
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_engine|u_aon)/spare_([0-9]+)_([a-z]+[0-9]*)(_[0-9]+)?$} [plain_name $inst] -> scope number kind index]} {
        dict lappend spare_groups $number [list $inst $scope $kind]
    }
}

# Loads of a flop's scan output that are not on the way to the next scan
# input or a scan output: a buffer, inverter or delay cell counts as a link
# of the chain only if some path through it reaches one.
proc off_chain_loads {net {depth 0}} {
    set reaches 0
    set off {}
    if {$depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { set reaches 1 } else { lappend off "port [$bterm getName]" }
        }
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[[$load getMTerm] getName] eq "SI" || [scan_gate_input $load]} {
            set reaches 1
            continue
        }
        set cell [$load getInst]
        set output NULL
        if {$depth < 32 && [passthrough_input $cell] ne "NULL"} {
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
            }
        }
        if {$output ne "NULL"} {
            lassign [off_chain_loads [$output getNet] [expr {$depth + 1}]] further beyond
            if {$further} {
                set reaches 1
                lappend off {*}$beyond
                continue
            }
        }
        lappend off "[plain_name $cell]/[[$load getMTerm] getName]"
    }
    list $reaches $off
}

# The net's driver through buffers, inverters and delay cells
proc source_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {none {}} }
        set input [passthrough_input [$driver getInst]]
        if {$input eq "NULL"} { return [list cell [$driver getInst]] }
        set net [$input getNet]
    }
    return {none {}}
}

if {[dict size $spare_groups] && ![info exists spare_rows]} {
    fault "the layout holds [dict size $spare_groups] spare groups, but the settings plan none"
} elseif {[info exists spare_rows]} {
    set planned_mix {}
    foreach row $spare_rows {
        foreach {kind master count} $row { dict set planned_mix $kind [list $master $count] }
    }

    # Groups and their mix
    lassign $spare_engine_grid columns rows
    set planned [dict create u_engine [expr {$columns * $rows}] u_aon $spare_strip_groups]
    set found [dict create u_engine 0 u_aon 0]
    set centres [dict create u_engine {} u_aon {}]
    set spare_count 0
    set tie_count 0
    dict for {number members} $spare_groups {
        set scopes [lsort -unique [lmap member $members { lindex $member 1 }]]
        if {[llength $scopes] != 1} {
            fault "spare group $number spans [join $scopes { and }]"
            continue
        }
        set scope [lindex $scopes 0]
        dict incr found $scope
        set mix {}
        set x0 {}
        foreach member $members {
            lassign $member inst _ kind
            set master [[$inst getMaster] getName]
            if {![dict exists $planned_mix $kind] || [lindex [dict get $planned_mix $kind] 0] ne $master} {
                fault "spare [plain_name $inst] is a $master, not a planned kind"
                continue
            }
            dict incr mix $kind
            if {$kind eq "tielo"} { incr tie_count } else { incr spare_count }
            set box [$inst getBBox]
            if {![llength $x0]} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1 }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        dict for {kind plan} $planned_mix {
            set have [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
            if {$have != [lindex $plan 1]} { fault "spare group $number holds $have of $kind, not [lindex $plan 1]" }
        }
        if {[llength $x0]} {
            dict lappend centres $scope [list $number [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    }
    set mix_text [join [lmap {kind plan} $planned_mix { format "%d %s" [lindex $plan 1] $kind }] {, }]
    foreach scope {u_engine u_aon} {
        if {[dict get $found $scope] != [dict get $planned $scope]} {
            fault "[dict get $found $scope] spare groups in $scope, not [dict get $planned $scope]"
        }
    }
    puts "spares: [dict size $spare_groups] groups, [dict get $found u_engine] in u_engine and [dict get $found u_aon] in u_aon (plan [dict get $planned u_engine] and [dict get $planned u_aon]), each of $mix_text"

    # Count and share of the standard cells
    set standard 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr standard
    }
    set per_group [expr {[tcl::mathop::+ {*}[lmap {kind plan} $planned_mix { lindex $plan 1 }]] - [lindex [dict get $planned_mix tielo] 1]}]
    set planned_spares [expr {$per_group * ([dict get $planned u_engine] + [dict get $planned u_aon])}]
    set share [expr {$standard ? 100.0 * $spare_count / $standard : 0.0}]
    lassign $spare_share_band share_low share_high
    puts [format "spares: %d spares and %d tie cells (plan %d spares), %.2f%% of %d standard cells (band %.1f-%.1f%%)" \
        $spare_count $tie_count $planned_spares $share $standard $share_low $share_high]
    if {$spare_count != $planned_spares} { fault "$spare_count spares, not $planned_spares" }
    if {$share < $share_low || $share > $share_high} { fault [format "spares are %.2f%% of the standard cells, outside %.1f-%.1f%%" $share $share_low $share_high] }

    # Reach: every row point, every ten sites, to the nearest group of its part
    set reach [dict create u_engine {0.0 {}} u_aon {0.0 {}}]
    set step [expr {10 * round(0.054 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set scope [expr {[$box yMin] < $strip_top ? "u_aon" : "u_engine"}]
        set groups [dict get $centres $scope]
        if {![llength $groups]} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set xs {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend xs $x }
        lappend xs [$box xMax]
        lassign [dict get $reach $scope] worst worst_point
        foreach x $xs {
            set nearest {}
            foreach group $groups {
                set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
                if {![llength $nearest] || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
        dict set reach $scope [list $worst $worst_point]
    }
    foreach scope {u_engine u_aon} limit [list $spare_reach_engine $spare_reach_strip] part {engine strip} {
        lassign [dict get $reach $scope] worst point
        if {![llength $point]} {
            fault "no row point of the $part was measured against a spare group"
            continue
        }
        set worst [expr {$worst / $dbu}]
        puts [format "spares: the %s's rows lie within %.1f um of one of its groups, the farthest point at (%.1f, %.1f) um (limit %.1f um)" \
            $part $worst [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}] $limit]
        if {$worst > $limit} { fault [format "a row point of the %s is %.1f um from its nearest group, over %.1f um" $part $worst $limit] }
    }

    # Domain, ground, ties, outputs and flops, cell by cell. A spare is free
    # with every data input on its group's tie net and no load, or taken by a
    # metal fix with none of them there and a load; anything between fails.
    # A free flop's scan output may reach only the next scan input or scan
    # output, through the buffers and inverters of its chain link.
    set tied 0
    set used 0
    set flops 0
    dict for {number members} $spare_groups {
        foreach member $members {
            lassign $member inst scope kind
            set name [plain_name $inst]
            if {[ground_of $inst] ne "VSS"} { fault "spare $name has its ground on [ground_of $inst], not VSS" }
            if {$kind eq "tielo"} continue
            set own_tie [format "%s/spare_%s_tielo" $scope $number]
            set part [expr {$scope eq "u_aon" ? "strip" : "engine"}]
            set wanted_supply [expr {$scope eq "u_aon" ? "VDD_AON" : "VDD_SW"}]
            if {[in_strip $inst] != ($scope eq "u_aon")} { fault "spare $name stands outside the $part" }
            if {[supply_of $inst] ne $wanted_supply} { fault "spare $name is on [supply_of $inst], not $wanted_supply" }
            if {$scope eq "u_aon" && ([$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "strip")} { fault "spare $name is not in the strip's group" }
            if {![$inst isFixed]} { fault "spare $name is not fixed" }
            set on_tie {}
            set off_tie {}
            set loads {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net eq "NULL"} continue
                    if {$kind eq "flop"} {
                        foreach load [lindex [off_chain_loads $net] 1] { lappend loads "$name/$pin drives $load" }
                    } else {
                        foreach load [$net getITerms] {
                            if {[$load isInputSignal]} { lappend loads "$name/$pin drives [plain_name [$load getInst]]/[[$load getMTerm] getName]" }
                        }
                    }
                    if {[llength [$net getBTerms]]} { lappend loads "$name/$pin drives a port" }
                    continue
                }
                if {$kind eq "flop" && $pin eq "SI"} continue
                if {$kind eq "flop" && $pin in {CLK SE}} {
                    set wanted [expr {$pin eq "SE" ? "scan_en" : ($scope eq "u_aon" ? "hclk" : "clk")}]
                    lassign [source_of $net] source_kind source
                    set traced [expr {$pin eq "CLK" ? [clock_port $iterm] : $source_kind eq "cell" ? [plain_name $source] : $source}]
                    if {$traced ne $wanted} { fault "spare flop $name/$pin is on '$traced', not $wanted" }
                    continue
                }
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver ne "NULL" && [plain_name [$driver getInst]] eq $own_tie} {
                    lappend on_tie $pin
                } else {
                    lappend off_tie [list $pin [expr {$net eq "NULL" ? "open" : "driven"}]]
                }
            }
            if {![llength $off_tie] && ![llength $loads]} {
                incr tied [llength $on_tie]
            } elseif {![llength $on_tie] && [llength $loads] && [lsearch -index 1 $off_tie open] < 0} {
                incr used
            } else {
                foreach input $off_tie { fault "spare input $name/[lindex $input 0] is not tied to $own_tie" }
                foreach load $loads { fault "spare $load" }
            }
            if {$kind eq "flop"} {
                incr flops
                set chain [expr {[dict exists $chained $name] ? [dict get $chained $name] : ""}]
                if {$chain eq ""} {
                    fault "spare flop $name is on no chain"
                } elseif {($chain < $engine_chains) != ($scope eq "u_engine")} {
                    fault "spare flop $name is on chain $chain, of the other domain's clock"
                }
            }
        }
    }
    puts "spares: $tied inputs of free spares tied to their group's own tie cell, $used spares taken by a fix, $flops flops on chains of their own clock"
}

# -----------------------------------------------------------------------------
# Memory clocks
# -----------------------------------------------------------------------------

# Once the tree is built, each memory's clock pin is driven by a buffer or a
# clock gate of its own, placed beside the pin.
set memory_clock_reach 15.0
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match *clkbuf_* [$inst getName]]} {
        set tree_built 1
        break
    }
}
if {$tree_built} {
    set farthest 0.0
    set memories 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr memories
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            fault "[plain_name $inst]: clock pin unconnected"
            continue
        }
        set sinks [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
        set driver [$net getFirstOutput]
        if {[llength $sinks] != 1 || $driver eq "NULL"} {
            fault "[plain_name $inst]: clock net [$net getName] has [llength $sinks] sinks"
            continue
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|ICG)} [[$cell getMaster] getName]]} {
            fault "[plain_name $inst]: clock pin driven by [plain_name $cell], neither a buffer nor a clock gate"
            continue
        }
        set box [$pin getBBox]
        set cell_box [$cell getBBox]
        set distance [expr {(abs([$cell_box xCenter] - ([$box xMin] + [$box xMax]) / 2) + abs([$cell_box yCenter] - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
        if {$distance > $memory_clock_reach} {
            fault [format "%s: clock driver %s %.1f um from the pin, over %.1f um" [plain_name $inst] [plain_name $cell] $distance $memory_clock_reach]
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    puts [format "memory clocks: %d pins, each on a buffer or clock gate of its own, the farthest %.1f um away" $memories $farthest]
} else {
    puts "memory clocks: no clock tree yet, not checked"
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set signal_top [lindex [split $signal_layers -] end]
if {$signal_top ne "M7"} { fault "signals are routed up to $signal_top, not M7" }
foreach layer {M8 M9} {
    set covered 0.0
    foreach name {VDD_SW VSS VDD_AON} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$name ne "VDD_AON"} { set covered [expr {$covered + double([$box getDX]) * [$box getDY]}] }
            }
        }
    }
    set share [expr {$covered / ([$die dx] * double([$die dy]))}]
    puts [format "%s: VDD_SW and VSS straps cover %.2f%% of the die" $layer [expr {100 * $share}]]
    if {$share < 0.40} { fault "$layer straps of VDD_SW and VSS cover under 40%" }
}

# Signal wires and vias, shape by shape; a via counts on its top layer.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set routed 0
set high   {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr routed
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {M8 M9}} { dict set high [$net getName] $layer }
    }
}
dict for {name layer} $high { fault "signal $name on $layer" }
puts "M8 and M9: $routed routed signal nets, [dict size $high] of them on M8 or M9"

# -----------------------------------------------------------------------------
# Power intent
# -----------------------------------------------------------------------------

set upf_file [expr {[info exists ::env(CHECK_UPF)] ? $::env(CHECK_UPF) : "upf/yaqui_bpe.upf"}]
if {[catch {set upf [read [open $upf_file]]}]} {
    fault "no power intent at $upf_file"
    set upf ""
}
foreach supply {VDD_AON VDD_SW VSS} {
    if {[$block findNet $supply] eq "NULL"} { fault "the layout has no supply net $supply" }
    if {![regexp "create_supply_net $supply" $upf]} { fault "the power intent has no supply net $supply" }
}
if {![regexp {create_power_domain\s+PD_ENGINE\s+-elements\s+\{u_engine\}} $upf]} { fault "the power intent does not put u_engine in its own domain" }

# Each domain's primary power net, its elements, and the domain of the top scope
set set_power {}
foreach {_ name power} [regexp -all -inline {create_supply_set\s+(\S+)[^\n]*-function\s+\{power\s+(\S+)\}} $upf] {
    dict set set_power $name $power
}
set domain_power {}
set domain_of    {}
set scope_domain ""
foreach line [split $upf \n] {
    if {![regexp {^\s*create_power_domain\s+(\S+)(.*)$} $line -> domain options]} continue
    if {![regexp {\-supply\s+\{primary\s+(\S+)\}} $options -> supply_set] || ![dict exists $set_power $supply_set]} {
        fault "power domain $domain has no primary supply set with a power net"
        continue
    }
    dict set domain_power $domain [dict get $set_power $supply_set]
    if {[regexp {\-include_scope} $options]} { set scope_domain $domain }
    if {[regexp {\-elements\s+\{([^\}]*)\}} $options -> elements]} {
        foreach element $elements { dict set domain_of $element $domain }
    }
}
if {$scope_domain eq ""} { fault "no power domain takes the top scope" }

# A cell of the netlist belongs to the domain of its instance path, and must
# stand in rows of that domain's supply. Taps and fill are not in the netlist.
set mismatched 0
set counted {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match *ENDCAP* $type]} continue
    set name [plain_name $inst]
    set domain $scope_domain
    dict for {element owner} $domain_of {
        if {[string match $element/* $name]} { set domain $owner }
    }
    if {$domain eq ""} continue
    dict incr counted $domain
    set row [expr {[in_strip $inst] ? "VDD_AON" : "VDD_SW"}]
    if {[dict get $domain_power $domain] ne $row} {
        incr mismatched
        if {$mismatched <= 20} { fault "$name is in $domain on [dict get $domain_power $domain] but stands in a $row row" }
    }
}
if {$mismatched > 20} { fault "[expr {$mismatched - 20}] more cells stand in rows of another domain's supply" }
puts "power intent: [join [lmap {domain count} $counted {format "%d cells in %s" $count $domain}] {, }], $mismatched in rows of another supply"

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: pass"
