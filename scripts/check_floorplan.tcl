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
                set clamp  [expr {[regexp {^(u_aon/u_iso/u_clamp_scan|u_engine/u_scan_gate|u_aon/u_scan_gate)/} [plain_name $cell]] && [[$load getMTerm] getName] eq "A"}]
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
