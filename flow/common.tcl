###############################################################################
# common.tcl  Libraries, checkpoints and strip upkeep for every stage
###############################################################################

source flow/settings.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

proc read_libraries {} {
    global platform_dir vt_list vt_suffix macro_cells
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach vt $vt_list {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
    }
    foreach macro $macro_cells {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

proc read_constraints {} {
    global platform_dir
    read_sdc constraints/func.sdc
    source $platform_dir/setRC.tcl
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Repair may swap pins and rebuild logic across the domain boundary: it once
# handed an engine inverter's output to gates of the strip, which the
# switched supply would leave unknown. Every net into a strip gate is held
# around each repair; a clamp's data input is the engine's side and stays
# free. Nets are let go before supplies are connected.
proc hold_strip_inputs {hold} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]]} continue
        set strip_load 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [plain_name [$iterm getInst]]
            if {[string match u_aon/* $name] && !([string match u_aon/u_iso/* $name] && [[$iterm getMTerm] getName] eq "A")} { set strip_load 1 }
        }
        if {!$strip_load} continue
        $net setDoNotTouch $hold
        incr count
    }
    puts "strip: $count nets into strip gates [expr {$hold ? "held" : "released"}]"
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

proc open_stage {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# -----------------------------------------------------------------------------
# Always-on strip
# -----------------------------------------------------------------------------

# The database escapes the hierarchy separator and brackets in flat names.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_physical_only {inst} {
    set type [[$inst getMaster] getType]
    expr {[string match CORE_WELLTAP $type] || [string match CORE_SPACER $type] || [string match *ENDCAP* $type]}
}

# Cells that belong in the strip: the strip's own, and every cell that a step
# added on an always-on net. A net is always-on when a strip cell or a port
# that serves the strip drives it, or when it reaches an output port. A net
# that an engine cell drives stays the engine's, even where it ends at a
# clamp's data input. The input buffer of an engine port stands in the strip
# too, but the net that it drives into the engine is the engine's.
proc strip_members {} {
    set block [ord::get_db_block]
    set engine_ports [engine_port_nets]
    set members {}
    set pending {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[[$inst getMaster] isBlock] || [is_physical_only $inst]} continue
        if {[string match u_engine/* $name]} continue
        if {[string match u_aon/* $name]} {
            dict set members [$inst getName] 1
        } else {
            lappend pending $inst
        }
    }

    # Members that drive always-on nets hold 1, engine port buffers 0.
    set grown 1
    while {$grown} {
        set grown 0
        set rest {}
        foreach inst $pending {
            set kind [strip_kind $inst $members $engine_ports]
            if {$kind eq "none"} {
                lappend rest $inst
                continue
            }
            dict set members [$inst getName] [expr {$kind eq "always_on"}]
            set grown 1
        }
        set pending $rest
    }
    return [dict keys $members]
}

# Input ports that reach no gate of the strip through the cells that steps
# added are the engine's: clk, rst_n, the stream and the engine's scan inputs.
proc engine_port_nets {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set front [list [$bterm getNet]]
        set seen {}
        set served 0
        while {[llength $front] && !$served} {
            set next {}
            foreach net $front {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set name [plain_name [$load getInst]]
                    if {[string match u_aon/* $name]} { set served 1 }
                    if {[string match u_engine/* $name] || [dict exists $seen $name]} continue
                    dict set seen $name 1
                    foreach out [[$load getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            set front $next
        }
        if {!$served} { dict set found [[$bterm getNet] getName] 1 }
    }
    return $found
}

# always_on, engine_port or none. A tie cell has no input: it follows its loads.
proc strip_kind {inst members engine_ports} {
    set tie  [string match TIE* [[$inst getMaster] getName]]
    set kind none
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} { return always_on }
            if {!$tie} continue
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [dict exists $members [[$load getInst] getName]]} { return always_on }
            }
            continue
        }
        if {[llength [$net getBTerms]]} {
            if {![dict exists $engine_ports [$net getName]]} { return always_on }
            set kind engine_port
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_name [[$driver getInst] getName]
        if {[dict exists $members $driver_name] && [dict get $members $driver_name]} { return always_on }
    }
    return $kind
}

proc update_strip_group {} {
    set block [ord::get_db_block]
    set group [$block findGroup strip]
    set wanted {}
    foreach name [strip_members] { dict set wanted $name 1 }

    set removed 0
    foreach inst [$group getInsts] {
        if {[dict exists $wanted [$inst getName]]} continue
        $group removeInst $inst
        incr removed
    }
    set added 0
    dict for {name _} $wanted {
        set inst [$block findInst $name]
        if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "strip"} continue
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        $group addInst $inst
        incr added
    }
    puts "strip: [llength [$group getInsts]] cells in the fence, $added added, $removed released"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Rules by name first, then every cell standing in the strip's rows moves to
# VDD_AON, taps and port buffers too. A region rule alone leaves such cells
# on the first rule's net, so the count below is what counts.
proc connect_supplies {} {
    set block [ord::get_db_block]
    add_global_connection -net VDD_SW  -inst_pattern {.*}       -pin_pattern {^VDD$} -power
    add_global_connection -net VDD_AON -inst_pattern {^u_aon/.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS     -inst_pattern {.*}       -pin_pattern {^VSS$} -ground
    global_connect

    set aon [$block findNet VDD_AON]
    set sw  [$block findNet VDD_SW]
    set strip [lindex [[$block findRegion strip] getBoundaries] 0]
    set counts {VDD_AON 0 VDD_SW 0 open 0}
    foreach inst [$block getInsts] {
        set power [$inst findITerm VDD]
        if {$power eq "NULL"} continue
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y > [$strip yMin] && $y < [$strip yMax]} {
                $power connect $aon
            } elseif {![string match u_aon/* [plain_name $inst]]} {
                $power connect $sw
            }
        }
        set net [$power getNet]
        set ground [$inst findITerm VSS]
        if {$net eq "NULL" || $ground eq "NULL" || [$ground getNet] eq "NULL"} {
            dict incr counts open
        } else {
            dict incr counts [$net getName]
        }
    }
    puts "supplies: [dict get $counts VDD_AON] cells on VDD_AON, [dict get $counts VDD_SW] on VDD_SW, [dict get $counts open] unconnected"
    if {[dict get $counts open]} { error "supplies: [dict get $counts open] cells have an unconnected supply pin" }
    name_engine_cells
}

# The power intent gives every cell of the top scope to the always-on domain.
# A cell that a step added at the top and that stands in the engine's rows
# is powered by VDD_SW, so it is named into u_engine, whose domain it is.
# Members of the strip's fence are left alone until they are legalized.
proc name_engine_cells {} {
    set block [ord::get_db_block]
    set strip [lindex [[$block findRegion strip] getBoundaries] 0]
    set named 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_physical_only $inst] || ![$inst isPlaced]} continue
        if {[regexp {^u_(aon|engine)/} [plain_name $inst]]} continue
        if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "strip"} continue
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y > [$strip yMin] && $y < [$strip yMax]} continue
        set name "u_engine\\/[$inst getName]"
        if {[$block findInst $name] ne "NULL"} { error "supplies: $name exists already" }
        $inst rename $name
        incr named
    }
    puts "supplies: $named cells of the top level in the engine's rows named into u_engine"
}
