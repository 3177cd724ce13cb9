###############################################################################
# eco2.tcl  ECO 2 on release 1.4 in metal only, from spare cells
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
# Base figures
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
puts [format "eco2: base, setup %.1f ps (slow), hold %.1f ps (fast)" $setup_before $hold_before]

# Every instance, fill and taps included, with its master, place and
# orientation. The stage fails if any of them changes.
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc base_changes {step} {
    global base_places block
    set changes 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_places $name] || [dict get $base_places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]} {
            incr changes
        }
    }
    incr changes [expr {[dict size $base_places] - [llength [$block getInsts]]}]
    puts "eco2: $step, $changes base cells added, removed, moved or resized"
    return $changes
}

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^([^$]+)\$} [plain_name $inst] -> base]} { dict set registers $base $inst }
}

proc register_iterm {base pin} {
    global registers
    if {![dict exists $registers $base]} { error "eco2: no register $base" }
    set iterm [[dict get $registers $base] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: $base has no pin $pin" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A spare is free while every input is on its group's tie net and its
# output drives nothing.
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

proc supply_pin {iterm} {
    expr {[$iterm getSigType] in {POWER GROUND}}
}

set free_spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^u_engine/spare_\d+_} $name] || [string match *tielo* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} continue
    incr spare_count
    set free 1
    foreach iterm [$inst getITerms] {
        if {[supply_pin $iterm]} continue
        if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} { set free 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set free 0 }
    }
    if {$free} { dict lappend free_spares $master $inst }
}
set free_count 0
dict for {master insts} $free_spares { incr free_count [llength $insts] }
puts "eco2: $free_count of $spare_count engine spare gates free"

# -----------------------------------------------------------------------------
# Sources of the patch inputs
# -----------------------------------------------------------------------------

proc load_source {port} {
    switch -regexp -matchvar match -- $port {
        {^rst_n_q2_qn$}           { return [list register u_engine/rst_n_q2 QN] }
        {^rst_req_qn$}            { return [list register u_engine/u_rst_sync/stage2_q QN] }
        {^(access|write)_qn$}     { return [list register u_engine/u_load/[lindex $match 1]_q QN] }
        {^to_(\w+)_qn$}           { return [list register u_engine/u_load/to_[lindex $match 1] QN] }
        {^offset_qn\[(\d+)\]$}    { return [list register u_engine/u_load/offset_q\[[lindex $match 1]\] QN] }
        {^word_(\d+)_qn$}         { return [list register u_engine/u_load/word_q\[[lindex $match 1]\] QN] }
        {^clipped_qn\[(\d+)\]$}   { return [list register u_engine/lane\[[lindex $match 1]\].built.u_lane/clipped QN] }
        {^saturated_qn$}          { return [list register u_engine/u_load/saturated QN] }
        {^saturated_d$}           { return [list driver u_engine/u_load/saturated D] }
        {^saturated_d_eco$}       { return [list load u_engine/u_load/saturated D] }
        {^rdata_dn$}              { return [list inverted u_engine/u_load/xrdata\[2\] D] }
        {^rdata_d_eco$}           { return [list load u_engine/u_load/xrdata\[2\] D] }
        {^error_d$}               { return [list driver u_engine/error_q D] }
        {^error_d_eco$}           { return [list load u_engine/error_q D] }
    }
    error "eco2: patch port $port has no source"
}

# A register output often reaches its loads through buffers and inverters.
# The patch takes the copy of the same polarity with the least cost: one
# for each um from the point and for each 4 ps of arrival at its driver.
# Where the copy has less than 150 ps of slack, the delay that the patch's
# load adds to it counts three times, at about 7 ps/fF for an x1 driver and
# 0.2 fF/um of wire, since the patch would slow every path through it.
proc driver_arrival {net} {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "output"} {
            return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        }
    }
    error "eco2: net [$net getName] has no driver"
}

proc driver_slack {net} {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "output"} { return [get_property $pin slack_max] }
    }
    error "eco2: net [$net getName] has no driver"
}

proc drive_strength {inst} {
    if {[regexp {x(\d+)p(\d+)_} [[$inst getMaster] getName] -> whole part]} { return "$whole.$part" }
    if {[regexp {xp(\d+)_} [[$inst getMaster] getName] -> part]} { return "0.$part" }
    if {[regexp {x(\d+)f?_} [[$inst getMaster] getName] -> whole]} { return $whole }
    return 1
}

proc best_copy {net x y} {
    set best $net
    set best_cost inf
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {!$inverted} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [centre [$driver getInst]] driver_x driver_y
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
                set cost [expr {$distance + 0.25 * [driver_arrival $net]}]
                if {[driver_slack $net] < 150.0} {
                    set cost [expr {$cost + 21.0 * (0.6 + 0.2 * $distance) / [drive_strength [$driver getInst]]}]
                }
                if {$cost < $best_cost} {
                    set best $net
                    set best_cost $cost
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
# Patch ports
# -----------------------------------------------------------------------------

source $patch_dir/load.tcl

set changed_nets [dict create]
set port_nets    [dict create]
set port_points  [dict create]
set root_nets    [dict create]
set anchor [centre [dict get $registers u_engine/u_load/saturated]]

# The point where the patch meets each port: the driver of a register's
# copy or of a D pin's old net, or the register whose D pin it drives.
proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco2: net [$net getName] has no driver" }
    centre [$driver getInst]
}

foreach port $patch_ports {
    lassign $port name direction
    set source [load_source $name]
    set iterm [register_iterm [lindex $source 1] [lindex $source 2]]
    switch [lindex $source 0] {
        register {
            dict set root_nets $name [$iterm getNet]
            set net [best_copy [$iterm getNet] {*}$anchor]
            dict set port_points $name [driver_point $net]
        }
        driver {
            set net [$iterm getNet]
            $iterm disconnect
            dict set port_points $name [driver_point $net]
        }
        inverted {
            set old_net [$iterm getNet]
            set inverter [[$old_net getFirstOutput] getInst]
            if {![string match INV* [[$inverter getMaster] getName]] || [llength [$old_net getITerms]] != 2} {
                error "eco2: [lindex $source 1]/[lindex $source 2] is not driven by an inverter alone"
            }
            $iterm disconnect
            dict set changed_nets [$old_net getName] $old_net
            set net [[$inverter findITerm A] getNet]
            dict set port_points $name [driver_point $net]
        }
        load {
            set net [odb::dbNet_create $block "eco2_[string map {[ _ ] _} $name]"]
            $iterm connect $net
            dict set port_points $name [centre [$iterm getInst]]
        }
    }
    dict set port_nets $name $net
}

# -----------------------------------------------------------------------------
# Wanted places
# -----------------------------------------------------------------------------

# Each patch cell wants the mean of the points that it connects to, the
# other patch cells' wanted places included, repeated until they settle.
set net_cells [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    foreach {pin net} $pins { dict lappend net_cells $net $name }
}

set wanted [dict create]
foreach cell $patch_cells { dict set wanted [lindex $cell 0] $anchor }
for {set pass 0} {$pass < 40} {incr pass} {
    foreach cell $patch_cells {
        lassign $cell name master pins
        set points {}
        foreach {pin net} $pins {
            if {[dict exists $port_points $net]} { lappend points [dict get $port_points $net] }
            foreach other [dict get $net_cells $net] {
                if {$other ne $name} { lappend points [dict get $wanted $other] }
            }
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set wanted $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# -----------------------------------------------------------------------------
# Spare assignment
# -----------------------------------------------------------------------------

# Cells with the most port pins choose first, each the nearest free spare of
# its own master to its wanted place.
proc port_pins {cell} {
    global port_points
    set count 0
    foreach {pin net} [lindex $cell 2] {
        if {[dict exists $port_points $net]} { incr count }
    }
    return $count
}

set order [lsort -command {apply {{a b} { expr {[port_pins $b] - [port_pins $a]} }}} $patch_cells]
set assigned [dict create]
set cell_master [dict create]
foreach cell $order {
    lassign $cell name master pins
    dict set cell_master $name $master
    if {![dict exists $free_spares $master] || ![llength [dict get $free_spares $master]]} {
        error "eco2: no free spare $master for patch cell $name"
    }
    lassign [dict get $wanted $name] want_x want_y
    set best -1
    set best_distance inf
    set i 0
    foreach spare [dict get $free_spares $master] {
        lassign [centre $spare] x y
        set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
        incr i
    }
    set spares [dict get $free_spares $master]
    dict set assigned $name [lindex $spares $best]
    dict set free_spares $master [lreplace $spares $best $best]
}

# The wire of the patch, as the sum over its nets of the distance from each
# net's driver to each of its patch pins.
proc cell_point {name} {
    global assigned
    centre [dict get $assigned $name]
}

# The old next-state nets come late in the cycle, so the wires from them
# to the D pins count four times.
set late_nets [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    set late 0
    foreach {pin net} $pins {
        if {[regexp {_(d|dn|d_eco)$} $net]} { set late 1 }
    }
    if {$late} {
        foreach {pin net} $pins {
            if {$pin eq "Y"} { dict set late_nets $net 1 }
        }
    }
}

proc late_net {net} {
    global late_nets
    expr {[regexp {_(d|dn|d_eco)$} $net] || [dict exists $late_nets $net]}
}

proc patch_wire {} {
    global patch_cells port_points
    set drivers [dict create]
    set loads   [dict create]
    foreach cell $patch_cells {
        lassign $cell name master pins
        foreach {pin net} $pins {
            if {$pin eq "Y"} {
                dict set drivers $net [cell_point $name]
            } else {
                dict lappend loads $net [cell_point $name]
            }
        }
    }
    dict for {net point} $port_points {
        if {[dict exists $loads $net]} {
            dict set drivers $net $point
        } else {
            dict lappend loads $net $point
        }
    }
    set total 0
    dict for {net points} $loads {
        lassign [dict get $drivers $net] x y
        set weight [expr {[late_net $net] ? 4 : 1}]
        foreach point $points {
            set total [expr {$total + $weight * (abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
    }
    return $total
}

# Moves to a free spare and swaps of two patch cells of one master, while
# any of them shortens the patch's wire.
proc improve_assignment {} {
    global patch_cells assigned free_spares cell_master
    set wire [patch_wire]
    set improved 1
    while {$improved} {
        set improved 0
        foreach cell $patch_cells {
            set name [lindex $cell 0]
            set master [dict get $cell_master $name]
            set current [dict get $assigned $name]
            set spares [dict get $free_spares $master]
            for {set i 0} {$i < [llength $spares]} {incr i} {
                dict set assigned $name [lindex $spares $i]
                set trial [patch_wire]
                if {$trial < $wire} {
                    dict set free_spares $master [lreplace $spares $i $i $current]
                    set spares [dict get $free_spares $master]
                    set current [dict get $assigned $name]
                    set wire $trial
                    set improved 1
                } else {
                    dict set assigned $name $current
                }
            }
            foreach other $patch_cells {
                set other_name [lindex $other 0]
                if {$other_name eq $name || [dict get $cell_master $other_name] ne $master} continue
                set other_spare [dict get $assigned $other_name]
                dict set assigned $name $other_spare
                dict set assigned $other_name $current
                set trial [patch_wire]
                if {$trial < $wire} {
                    set current $other_spare
                    set wire $trial
                    set improved 1
                } else {
                    dict set assigned $name $current
                    dict set assigned $other_name $other_spare
                }
            }
        }
    }
    return $wire
}

set wire_greedy [patch_wire]
set wire_spares [improve_assignment]

# Each register port then takes the copy that suits the spares it feeds.
foreach port $patch_ports {
    set name [lindex $port 0]
    if {![dict exists $root_nets $name]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell [dict get $net_cells $name] {
        lassign [cell_point $cell] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set net [best_copy [dict get $root_nets $name] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set port_nets $name $net
    dict set port_points $name [driver_point $net]
    set driver [[$net getFirstOutput] getInst]
    puts [format "eco2: %s from %s (%s), %.1f ps of slack" $name [plain_name $driver] [[$driver getMaster] getName] [driver_slack $net]]
}
set wire_final [improve_assignment]
puts [format "eco2: patch wire %.1f um greedy, %.1f um after moves, %.1f um with the copies chosen" \
    [expr {$wire_greedy / 1000.0}] [expr {$wire_spares / 1000.0}] [expr {$wire_final / 1000.0}]]

set used_spares {}
foreach cell $patch_cells {
    lassign $cell name master pins
    set spare [dict get $assigned $name]
    lappend used_spares $spare
    lassign [dict get $wanted $name] want_x want_y
    lassign [centre $spare] x y
    puts [format "eco2: %s (%s) on %s, %.1f um from its wanted place" $name $master [plain_name $spare] \
        [expr {(abs($x - $want_x) + abs($y - $want_y)) / 1000.0}]]
}
dict for {name net} $port_nets { dict set changed_nets [$net getName] $net }

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# A used spare leaves its tie net, and its pins take the patch nets.
global_route -start_incremental

# The spares and tie nets are held against repair: a used spare becomes an
# ordinary cell, and its tie net is held again once it has let go.
set own_nets [dict create]
set held_ties [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    set spare [dict get $assigned $name]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[supply_pin $iterm]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set changed_nets [$net getName] $net
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                dict set held_ties [$net getName] $net
            }
            $iterm disconnect
        }
    }
    foreach {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            if {![dict exists $own_nets $net_name]} {
                set net [odb::dbNet_create $block "eco2_[string map {/ _ [ _ ] _ . _ $ _} $net_name]"]
                dict set own_nets $net_name $net
                dict set changed_nets [$net getName] $net
            }
            set net [dict get $own_nets $net_name]
        }
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "eco2: [plain_name $spare] has no pin $pin" }
        $iterm connect $net
    }
}

# Every input of a used spare is driven by the patch.
foreach spare $used_spares {
    foreach iterm [$spare getITerms] {
        if {[supply_pin $iterm] || ![$iterm isInputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [tie_net [$iterm getNet]]} { error "eco2: [plain_name $spare]/[[$iterm getMTerm] getName] is not driven by the patch" }
    }
}
dict for {name net} $held_ties { $net setDoNotTouch 1 }
puts "eco2: [llength $used_spares] spares used, [llength [dict keys $own_nets]] patch nets, [dict size $held_ties] tie nets changed"

if {[base_changes "patch connected"]} { error "eco2: a base cell changed" }

# -----------------------------------------------------------------------------
# Timing before routing
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set setup_placed [worst_slack -max -corner slow]
set hold_placed  [worst_slack -min -corner fast]
puts [format "eco2: connected, setup %.1f ps (slow), hold %.1f ps (fast)" $setup_placed $hold_placed]
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_nets [lmap net [dict values $own_nets] { $net getName }]]] -digits 1 > $build_dir/reports/eco2_paths_placed.txt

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
puts "eco2: [dict size $changed_nets] nets changed, $rerouted of them unrouted"

connect_supplies
global_route -end_incremental

detailed_route \
    -output_drc           $build_dir/reports/eco2_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose              1
check_antennas -report_file $build_dir/reports/eco2_antenna.rpt
connect_supplies
check_placement -verbose
if {[base_changes routed]} { error "eco2: a base cell changed" }

save_stage final

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report $build_dir/reports/final_timing.txt
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set patch_pins [get_pins -of_objects [get_nets [lmap net [dict values $own_nets] { $net getName }]]]

# Every patch path ends at one of the three D pins that the patch drives.
proc patch_slack {kind} {
    set worst inf
    foreach register {u_engine/u_load/saturated u_engine/u_load/xrdata\[2\] u_engine/error_q} {
        set pin [get_pins -of_objects [get_cells [plain_name [dict get $::registers $register]]] -filter "lib_pin_name == D"]
        set worst [expr {min($worst, [get_property $pin $kind])}]
    }
    return $worst
}
report_checks -path_delay max -corner slow -through $patch_pins -digits 1 > $build_dir/reports/eco2_paths.txt
report_checks -path_delay min -corner fast -through $patch_pins -digits 1 >> $build_dir/reports/eco2_paths.txt

set out [open $build_dir/reports/eco2_spares.txt w]
foreach cell $patch_cells {
    lassign $cell name master pins
    set spare [dict get $assigned $name]
    lassign [centre $spare] x y
    puts $out [format "%-12s %-22s %-32s (%.2f, %.2f)" $name $master [plain_name $spare] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
dict for {master insts} $free_spares {
    puts $out [format "free %-22s %d" $master [llength $insts]]
}
close $out

set summary $build_dir/reports/final_summary.txt
set out [open $summary w]
puts $out [format "setup WNS (slow)   %8.1f ps  (%.1f on release 1.4)" [worst_slack -max -corner slow] $setup_before]
puts $out [format "setup TNS (slow)   %8.1f ps" [total_negative_slack -max -corner slow]]
puts $out [format "hold WNS (fast)    %8.1f ps  (%.1f on release 1.4)" [worst_slack -min -corner fast] $hold_before]
puts $out [format "hold TNS (fast)    %8.1f ps" [total_negative_slack -min -corner fast]]
puts $out [format "patch setup WNS    %8.1f ps" [patch_slack slack_max]]
puts $out [format "patch hold WNS     %8.1f ps" [patch_slack slack_min]]
puts $out [format "spares used        %8d  (of %d engine spare gates)" [llength $used_spares] $spare_count]
puts $out [format "nets changed       %8d" [dict size $changed_nets]]
close $out
puts [exec cat $summary]

# No repair command runs, since it would add cells. A miss on the patch's
# paths stops the stage, for a spare buffer or delay cell to be wired in.
if {[patch_slack slack_max] < 0 || [patch_slack slack_min] < 0} {
    error "eco2: the patch misses setup or hold"
}
