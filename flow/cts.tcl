###############################################################################
# cts.tcl  Clock trees, scan enable tree and repair after them
###############################################################################

source flow/common.tcl

# -----------------------------------------------------------------------------
# Libraries at both corners
# -----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session. The memories have a
# typical view only, which serves both corners. The kit ships two RVT FF
# views of the simple cells: the older one, dated as the others, is read.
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
read_db $build_dir/detail_place.odb
read_constraints
set_layers

set_thread_count 8

# The clock inverters stay on clocks: on a data net they also hide the scan
# chains from the chain check, which follows buffers and inverters only.
set repair_dont_use [concat $repair_dont_use CKINVDC*]
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Placement repair left scan_en a chain of buffers up to eight deep. It is
# rebuilt by location as leaves of 32 enables, branches of 8 leaves, trunks
# of 6 branches, and one root at the pin. The strip's enables get leaves of
# their own, so that no engine buffer drives always-on flops. Buffers that
# serve the engine are named into u_engine, the scope that the UPF switches.
# scan_en is constant in every mode, so repair would only string the tree
# into chains again: its nets are kept from it.
set scan_leaf_loads   32
set scan_branch_loads 8
set scan_trunk_loads  6
set scan_leaf_cell    BUFx4_ASAP7_75t_L
set scan_branch_cell  BUFx8_ASAP7_75t_L
set scan_trunk_cell   BUFx12f_ASAP7_75t_L
set scan_root_cell    BUFx12f_ASAP7_75t_L

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halve a set of {iterm x y} across its longer side until each part is small.
proc bisect {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

# One buffer at the centre of each group of loads; returns the buffers' inputs.
proc drive_groups {loads size master prefix} {
    set block [ord::get_db_block]
    set inputs {}
    set k 0
    foreach group [bisect $loads $size] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$k]
        set net [odb::dbNet_create $block ${prefix}_net_$k]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
        }
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr k
    }
    return $inputs
}

# Gather every enable pin behind the old buffers, then take the buffers out.
set scan_net [[$block findBTerm scan_en] getNet]
set pending  [list $scan_net]
set enables  {}
set buffers  {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
            lappend buffers $inst
        } else {
            lappend enables $iterm
        }
    }
}
foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

set strip_enables  {}
set engine_enables {}
foreach iterm $enables {
    $iterm connect $scan_net
    set load [list $iterm {*}[centre $iterm]]
    if {[string match u_aon/* [plain_name [$iterm getInst]]]} {
        lappend strip_enables $load
    } else {
        lappend engine_enables $load
    }
}

set engine_leaves [drive_groups $engine_enables $scan_leaf_loads   $scan_leaf_cell   u_engine\\/scan_en_leaf]
set branches      [drive_groups $engine_leaves  $scan_branch_loads $scan_branch_cell u_engine\\/scan_en_branch]
set trunks        [drive_groups $branches       $scan_trunk_loads  $scan_trunk_cell  u_engine\\/scan_en_trunk]
set strip_leaves  [drive_groups $strip_enables  $scan_leaf_loads   $scan_leaf_cell   scan_en_strip]

# The root stands in the strip above the pin, as the port's own buffer.
set pin_box [[$block findBTerm scan_en] getBBox]
set strip   [lindex [[$block findRegion strip] getBoundaries] 0]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_root_cell] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_net]
$root setLocation [$pin_box xMin] [expr {([$strip yMin] + [$strip yMax]) / 2}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $scan_net
[$root findITerm Y] connect $root_net
foreach input [concat $trunks $strip_leaves] {
    [lindex $input 0] disconnect
    [lindex $input 0] connect $root_net
}
foreach input [concat $engine_leaves $branches $trunks $strip_leaves [list [list [$root findITerm A]]]] {
    [[[[lindex $input 0] getInst] findITerm Y] getNet] setDoNotTouch 1
}
puts [format "scan_en: %d enables, %d old buffers removed, %d leaves, %d branches, %d trunks, %d strip leaves" \
    [llength $enables] [llength $buffers] [llength $engine_leaves] [llength $branches] [llength $trunks] [llength $strip_leaves]]

# -----------------------------------------------------------------------------
# Scan input delay
# -----------------------------------------------------------------------------

# Repair sees the functional mode only, where the scan inputs are false
# paths. In shift mode each input reaches its chain's first flop through the
# port buffer alone, and misses hold by up to 20 ps at FF against the mean
# clock arrival: one delay cell beside that flop adds about 30 ps there. The
# cells are kept from every repair, which would size them for speed.
set scan_delay_cell HB4xp67_ASAP7_75t_L

foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set port_buffer ""
    foreach iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] } }
    if {$port_buffer eq ""} { error "scan input [$bterm getName] has no port buffer" }
    set chain_net [[$port_buffer findITerm Y] getNet]
    foreach iterm [$chain_net getITerms] { if {[$iterm isInputSignal]} { set first $iterm } }
    set name [string map {[ _ ] {}} [$bterm getName]]_delay
    if {![string match u_aon/* [plain_name [$first getInst]]]} { set name u_engine\\/$name }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $scan_delay_cell] $name]
    set delayed [odb::dbNet_create $block [string map {[ _ ] {}} [$bterm getName]]_delayed]
    lassign [centre $first] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    foreach iterm [$chain_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $delayed
    }
    [$delay findITerm A] connect $chain_net
    [$delay findITerm Y] connect $delayed
    $delayed setDoNotTouch 1
}

update_strip_group
detailed_placement
connect_supplies

# -----------------------------------------------------------------------------
# Memory clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder puts the memories on a tree of their own, which clocks them
# well ahead of the flops and costs hold buffers at every memory input. Take
# their clock pins off now and hang each on the nearest register leaf after.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin
    $pin disconnect
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Clock wires go on M5 (19 ohm/um), not the platform's 51 ohm/um average.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L
set clock_layer   M5
set max_skew      20
set sink_slew     60

set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

clock_tree_synthesis \
    -buf_list      $clock_buffers \
    -root_buf      $clock_root \
    -max_skew      $max_skew \
    -max_sink_slew $sink_slew \
    -no_gate_clones

# -----------------------------------------------------------------------------
# Engine tree into the engine's scope
# -----------------------------------------------------------------------------

# The tree builder names its cells at the top, which the UPF puts in the
# always-on domain, and the strip would then take the whole clk tree. Every
# clk cell past the root, which stands in the strip as the port's buffer,
# moves into u_engine.
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set root_inst [$iterm getInst] } }
set pending {}
foreach iterm [$root_inst getITerms] { if {[$iterm isOutputSignal]} { lappend pending [$iterm getNet] } }
set renamed 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend pending [$output getNet] } }
        if {[regexp {^u_(engine|aon)/} [plain_name $inst]]} continue
        $inst rename "u_engine\\/[$inst getName]"
        incr renamed
    }
}
puts "clock: [plain_name $root_inst] stays at the top, $renamed tree cells moved into u_engine"

# -----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# -----------------------------------------------------------------------------

# Each memory gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest register leaf, so that it is clocked with the flops
# of that leaf. Hanging the pin on the leaf itself loads the leaf with the
# pin and the long wire, and slows every flop on it.
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            }
        }
        if {$flops && $net ne $root} { lappend leaves [[$net getFirstOutput] getInst] }
    }
    return $leaves
}

set leaves [register_leaves $clock_net]
set k 0
foreach pin $memory_clocks {
    lassign [centre $pin] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] u_engine\\/clkbuf_memory_$k]
    set net [odb::dbNet_create $block clknet_memory_$k]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "clock: %s beside its pin, fed with %s from %.1f um" [plain_name [$pin getInst]] [plain_name $best] [expr {double($best_distance) / $dbu}]]
    incr k
}

# -----------------------------------------------------------------------------
# Strip cells
# -----------------------------------------------------------------------------

# The hclk tree and the clk root stand on always-on nets.
update_strip_group
detailed_placement
connect_supplies

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# SDC reads from the built tree: read it again. setRC.tcl resets the clock
# wire values, so they are set once more.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build_dir/reports
report_clock_skew -digits 1 > $build_dir/reports/cts_skew_built.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold is padded past zero for the router's detours and the extracted wires.
# The delay cells stay barred in setup repair and are freed for hold only.
set setup_margin 5
set hold_margin  5

hold_strip_inputs 1
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *scan_in_*_delay [$inst getName]]} { $inst setDoNotTouch 1 }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $repair_dont_use
hold_strip_inputs 0
# Releasing the strip's inputs also frees the scan nets that end in the
# strip, and the delay cells are let go before supplies are connected.
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^scan_(en_|in_.*_delayed$)} [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *scan_in_*_delay [$inst getName]]} { $inst setDoNotTouch 0 }
}

update_strip_group
detailed_placement
check_placement -verbose
connect_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set report $build_dir/reports/cts_timing.txt
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $build_dir/reports/cts_skew.txt

# Registers on port paths, against the mean arrival of their clock. The
# walk ignores case analysis, so scan_en, which reaches every flop, is left
# out by name.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} { lappend port_inputs $port }
}
set registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set registers [get_full_name $cell] 1
}
set ports_report [open $build_dir/reports/cts_port_registers.txt w]
puts $ports_report [format "%-6s  %-5s  %9s  %9s  %9s  %s" clock corner "mean (ps)" "low (ps)" "high (ps)" "furthest register"]
foreach clock {clk hclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        set low  0.0
        set high 0.0
        set furthest ""
        dict for {pin time} $pins {
            if {![dict exists $registers [get_full_name [$pin instance]]]} continue
            set offset [expr {$time - $mean}]
            set low  [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            if {$furthest eq "" || abs($offset) > $furthest_offset} {
                set furthest [get_full_name $pin]
                set furthest_offset [expr {abs($offset)}]
            }
        }
        puts $ports_report [format "%-6s  %-5s  %9.1f  %9.1f  %9.1f  %s" $clock $corner $mean $low $high $furthest]
    }
}
close $ports_report

set summary $build_dir/reports/cts_summary.txt
set out [open $summary w]
puts $out [format "setup WNS (slow)   %8.1f ps" [worst_slack -max -corner slow]]
puts $out [format "setup TNS (slow)   %8.1f ps" [total_negative_slack -max -corner slow]]
puts $out [format "hold WNS (fast)    %8.1f ps" [worst_slack -min -corner fast]]
puts $out [format "hold TNS (fast)    %8.1f ps" [total_negative_slack -min -corner fast]]
puts $out [format "hold WNS (slow)    %8.1f ps" [worst_slack -min -corner slow]]
close $out
puts [exec cat $summary $build_dir/reports/cts_port_registers.txt]

save_stage cts
