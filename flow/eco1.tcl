###############################################################################
# eco1.tcl  ECO 1 on the release layout: lane saturation flag
###############################################################################

source flow/common.tcl

set start_db  $::env(ECO_START)
set patch_dir $::env(ECO_PATCH)

# -----------------------------------------------------------------------------
# Libraries at both corners
# -----------------------------------------------------------------------------

define_corners slow fast
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list { read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
foreach macro $macro_cells { read_lef $platform_dir/lef/$macro.lef }
foreach {corner process} {slow SS fast FF} {
    foreach vt $vt_list {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macro_cells { read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib }
}

set ::clock_tree_built 1
read_db $start_db
read_constraints
set_layers
set_propagated_clock [all_clocks]

set_thread_count 8

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Release figures
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
puts [format "eco1: release, setup %.1f ps (slow), hold %.1f ps (fast)" $setup_before $hold_before]

set release_insts {}
set release_places [dict create]
foreach inst [$block getInsts] {
    if {[is_physical_only $inst]} continue
    lappend release_insts $inst
    dict set release_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Counts the release cells that a step moved or resized.
proc release_changes {step} {
    global release_insts release_places
    set changes 0
    foreach inst $release_insts {
        if {[dict get $release_places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} { incr changes }
    }
    puts "eco1: $step, $changes release cells moved or resized"
    return $changes
}

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

# Registers by their name in the RTL, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^([^$]+)\$} [plain_name $inst] -> base]} { dict set registers $base $inst }
}

proc db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc register_iterm {base pin} {
    global registers
    if {![dict exists $registers $base]} { error "eco1: no register $base" }
    set iterm [[dict get $registers $base] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $base has no pin $pin" }
    return $iterm
}

proc inst_iterm {name pin} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $name has no pin $pin" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Sources of the patch inputs
# -----------------------------------------------------------------------------

# Each input of a patch is a register output, a macro pin, the clock or a
# net between patches. Outputs drive a net between patches or a pin.
proc lane_source {lane port} {
    set path u_engine/lane\[$lane\].built.u_lane
    switch -regexp -matchvar match -- $port {
        {^clk$}                        { return clock }
        {^rst_n_q2_qn$}                { return [list register u_engine/rst_n_q2 QN] }
        {^rst_req_qn$}                 { return [list register u_engine/u_rst_sync/stage2_q QN] }
        {^mac_valid_qn$}               { return [list register u_engine/u_prof/mac_out_valid QN] }
        {^mac_enable$}                 { return [list pin u_engine/u_prof/u_mac/u_macro rd_out\[[expr {11 + $lane}]\]] }
        {^acc_([iq])([01])_qn\[(\d+)\]$} {
            lassign $match - part word bit
            return [list register $path/acc_$part\[$word\]\[$bit\] QN]
        }
        {^read_sel_qn$}                { return [list register $path/m3_read_sel QN] }
        {^shift_qn\[(\d+)\]$}          { return [list register $path/m3_shift\[[lindex $match 1]\] QN] }
        {^round_qn$}                   { return [list register $path/m3_round QN] }
        {^clipped_qn$}                 { return [list link eco1_clipped_qn_$lane] }
    }
    error "eco1: lane patch port $port has no source"
}

proc load_source {port} {
    switch -regexp -matchvar match -- $port {
        {^clk$}                  { return clock }
        {^rst_n_q2_qn$}          { return [list register u_engine/rst_n_q2 QN] }
        {^rst_req_qn$}           { return [list register u_engine/u_rst_sync/stage2_q QN] }
        {^start_qn$}             { return [list register u_engine/u_load/start QN] }
        {^halted_qn$}            { return [list register u_engine/u_seq/halted QN] }
        {^quiesce_qn$}           { return [list register u_engine/u_quiesce_sync/stage2_q QN] }
        {^clipped_qn\[(\d+)\]$}  { return [list link eco1_clipped_qn_[lindex $match 1]] }
        {^access_qn$}            { return [list register u_engine/u_load/access_q QN] }
        {^to_(\w+)_qn$}          { return [list register u_engine/u_load/to_[lindex $match 1] QN] }
        {^offset_qn\[(\d+)\]$}   { return [list register u_engine/u_load/offset_q\[[lindex $match 1]\] QN] }
        {^rdata_d$}              { return [list driver u_engine/u_load/xrdata\[9\] D] }
        {^rdata_d_eco$}          { return [list load u_engine/u_load/xrdata\[9\] D] }
    }
    error "eco1: load patch port $port has no source"
}

# A register output often reaches its loads through buffers and inverters.
# The patch takes the copy of the same polarity whose driver is nearest.
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {!$inverted} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [centre [$iterm getInst]] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV)x} [$master getName]]} continue
            set flip [string match INV* [$master getName]]
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue [list $next [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Patch cells
# -----------------------------------------------------------------------------

set new_insts   {}
set new_flops   {}
set changed_nets [dict create]
set links       [dict create]

proc link_net {name} {
    global links
    if {![dict exists $links $name]} {
        dict set links $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    dict get $links $name
}

# Adds one synthesized patch. Registers keep the names that synthesis gives
# the patched RTL, under the instance path of the module that they join.
proc add_patch {file path source_proc anchor} {
    global new_insts new_flops changed_nets
    set block [ord::get_db_block]
    source $file
    lassign $anchor anchor_x anchor_y

    # Port nets of the release, or new nets between patches
    set port_nets [dict create]
    set output_loads [dict create]
    foreach port $patch_ports {
        lassign $port name direction
        set source [{*}$source_proc $name]
        switch [lindex $source 0] {
            clock    { dict set port_nets $name clock }
            link     { dict set port_nets $name [link_net [lindex $source 1]] }
            register {
                set net [[register_iterm [lindex $source 1] [lindex $source 2]] getNet]
                set net [nearest_copy $net $anchor_x $anchor_y]
                dict set changed_nets [$net getName] $net
                dict set port_nets $name $net
            }
            pin {
                set net [[inst_iterm [lindex $source 1] [lindex $source 2]] getNet]
                set net [nearest_copy $net $anchor_x $anchor_y]
                dict set changed_nets [$net getName] $net
                dict set port_nets $name $net
            }
            driver {
                set iterm [register_iterm [lindex $source 1] [lindex $source 2]]
                set net [$iterm getNet]
                $iterm disconnect
                dict set changed_nets [$net getName] $net
                dict set port_nets $name $net
            }
            load {
                set net [odb::dbNet_create $block "eco1_[string map {[ _ ] _} $name]"]
                [register_iterm [lindex $source 1] [lindex $source 2]] connect $net
                dict set port_nets $name $net
            }
        }
    }

    # Cells and their own nets
    set own_nets [dict create]
    set created {}
    foreach cell $patch_cells {
        lassign $cell name master_name pins
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "eco1: no master $master_name" }
        if {[string match {*$*} $name]} {
            set inst_name [db_name $path/$name]
        } else {
            set inst_name [db_name $path/eco1[string map {/ _} $name]]
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        if {$inst eq "NULL"} { error "eco1: cannot create $inst_name" }
        foreach {pin net_name} $pins {
            if {[dict exists $port_nets $net_name]} {
                set net [dict get $port_nets $net_name]
                if {$net eq "clock"} continue
            } else {
                if {![dict exists $own_nets $net_name]} {
                    dict set own_nets $net_name [odb::dbNet_create $block "[string map {/ _ [ _ ] _ . _} $path]_eco1$net_name"]
                }
                set net [dict get $own_nets $net_name]
            }
            [$inst findITerm $pin] connect $net
        }
        lappend created $inst
        if {[string match DFF* $master_name]} { lappend new_flops $inst }
    }
    lappend new_insts {*}$created
    puts "eco1: $path, [llength $created] cells from $file"
    return $created
}

# Lane patches stand at the centre of their accumulators, the register patch
# at the centre of the load port's registers.
proc anchor {pattern} {
    global registers
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {base inst} $registers {
        if {![string match $pattern $base]} continue
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "eco1: no register matches $pattern" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

remove_fillers
global_route -start_incremental

foreach lane {0 1 2} {
    add_patch $patch_dir/lane.tcl u_engine/lane\[$lane\].built.u_lane [list lane_source $lane] \
        [anchor u_engine/lane\\\[$lane\\\].built.u_lane/acc_*]
}
add_patch $patch_dir/load.tcl u_engine/u_load load_source [anchor u_engine/u_load/*]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the release cells that it connects to,
# and cells with only new neighbours at the mean of those, repeated until
# the positions settle. The legalizer then moves the new cells alone into
# free sites near those points.
set new_set [dict create]
foreach inst $new_insts { dict set new_set [$inst getName] 1 }

proc new_neighbours {inst new_set} {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $new_set [$other_inst getName]]} {
                lappend moving [$other_inst getName]
            } else {
                lappend fixed [centre $other_inst]
            }
        }
    }
    list $fixed $moving
}

set position [dict create]
set links_of [dict create]
foreach inst $new_insts {
    lassign [new_neighbours $inst $new_set] fixed moving
    dict set links_of [$inst getName] [list $fixed $moving]
    dict set position [$inst getName] [lindex $fixed 0]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
        lassign [dict get $links_of [$inst getName]] fixed moving
        set points $fixed
        foreach name $moving {
            set point [dict get $position $name]
            if {$point ne ""} { lappend points $point }
        }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

foreach inst $new_insts {
    set point [dict get $position [$inst getName]]
    if {$point eq ""} { error "eco1: [$inst getName] has no neighbour to stand by" }
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2)}] [expr {round([lindex $point 1] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Release cells are locked, so that only the new cells move.
proc lock_release {lock} {
    global release_insts
    foreach inst $release_insts {
        if {$lock && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        if {!$lock && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

lock_release 1
detailed_placement
lock_release 0
release_changes "patch placed"

set moved 0
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] want_x want_y
    lassign [centre $inst] x y
    set moved [expr {max($moved, abs($x - $want_x) + abs($y - $want_y))}]
}
puts [format "eco1: %d new cells placed, at most %.1f um from their wanted place" [llength $new_insts] [expr {$moved / 1000.0}]]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Each new register takes a leaf of the core clock's tree near it. The
# register at the end of a lane's saturation test has a whole cycle of logic
# before it, so it takes the latest leaf within 30 um; the others take the
# nearest. Leaves of gated clocks are left alone, since the flag must see
# every cycle.
estimate_parasitics -placement

proc leaf_arrival {net} {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "output"} { return [get_property $pin arrival_max_rise] }
    }
    error "eco1: leaf [$net getName] has no driver"
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [list $net [centre [$iterm getInst]] [leaf_arrival $net]] }
    }
}
foreach flop $new_flops {
    lassign [centre $flop] x y
    set late [string match *clipped* [plain_name $flop]]
    set best ""
    set best_distance inf
    set best_arrival -inf
    foreach leaf $leaves {
        lassign $leaf net point arrival
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$late} {
            if {$distance > 30000 || $arrival <= $best_arrival} continue
            set best_arrival $arrival
        } elseif {$distance >= $best_distance} {
            continue
        }
        set best_distance $distance
        set best $net
    }
    if {$best eq ""} { error "eco1: no clock leaf near [plain_name $flop]" }
    [$flop findITerm CLK] connect $best
    dict set changed_nets [$best getName] $best
    puts [format "eco1: %s on %s, %.1f um from its buffer" [plain_name $flop] [$best getName] [expr {$best_distance / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Timing repair of the new logic
# -----------------------------------------------------------------------------

# Release cells are held, so that repair sizes and buffers only the patch.
# Repair aims 20 ps past zero, since routing the changed nets around fixed
# wires cost up to 25 ps that placement did not see.
estimate_parasitics -placement
set setup_placed [worst_slack -max -corner slow]
set hold_placed  [worst_slack -min -corner fast]
puts [format "eco1: placed, setup %.1f ps (slow), hold %.1f ps (fast)" $setup_placed $hold_placed]

set setup_margin 20
set hold_margin  3
if {$setup_placed < $setup_margin || $hold_placed < 0} {
    foreach inst $release_insts { $inst setDoNotTouch 1 }
    lock_release 1
    hold_strip_inputs 1
    set_dont_use [concat $repair_dont_use CKINVDC*]
    repair_timing -setup -setup_margin $setup_margin
    release_changes "setup repaired"
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_margin
    release_changes "hold repaired"
    set_dont_use $repair_dont_use
    hold_strip_inputs 0
    detailed_placement
    lock_release 0
    release_changes "repair placed"
    foreach inst $release_insts { $inst setDoNotTouch 0 }
    puts [format "eco1: repaired, setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# A net that gained or lost a pin loses its wires and is routed again.
set rerouted 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco1: [dict size $changed_nets] release nets changed, $rerouted of them unrouted"

connect_supplies
global_route -end_incremental

detailed_route \
    -output_drc           $build_dir/reports/eco1_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose              1
check_antennas -report_file $build_dir/reports/eco1_antenna.rpt

set fillers {}
foreach vt $vt_list { lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt] }
filler_placement $fillers
connect_supplies
check_placement -verbose
if {[release_changes routed]} { error "eco1: release cells moved or resized" }

save_stage final

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report $build_dir/reports/final_timing.txt
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary $build_dir/reports/final_summary.txt
set out [open $summary w]
puts $out [format "setup WNS (slow)   %8.1f ps  (%.1f in the release)" [worst_slack -max -corner slow] $setup_before]
puts $out [format "setup TNS (slow)   %8.1f ps" [total_negative_slack -max -corner slow]]
puts $out [format "hold WNS (fast)    %8.1f ps  (%.1f in the release)" [worst_slack -min -corner fast] $hold_before]
puts $out [format "hold TNS (fast)    %8.1f ps" [total_negative_slack -min -corner fast]]
puts $out [format "patch cells        %8d" [llength $new_insts]]
puts $out [format "release nets changed %6d" [dict size $changed_nets]]
close $out
puts [exec cat $summary]

# The new registers' paths
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells *eco1*]] -group_path_count 4 -digits 1 > $build_dir/reports/eco1_paths.txt
