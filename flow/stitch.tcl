###############################################################################
# stitch.tcl  Scan chains by location, one domain and clock each
###############################################################################

source flow/common.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

# The clock port behind a pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set engine {}
set strip  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name  [plain_name $inst]
    set clock [clock_port [$inst findITerm CLK]]
    set box   [$inst getBBox]
    set place [list $inst [$box xCenter] [$box yCenter] $name]
    if {[string match u_engine/* $name] && $clock eq "clk"} {
        lappend engine $place
    } elseif {[string match u_aon/* $name] && $clock eq "hclk"} {
        lappend strip $place
    } else {
        error "stitch: $name on clock '$clock' belongs to no chain"
    }
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# Engine flops go to vertical stripes of equal count, each walked from the
# south up and back. Rows of 5 um keep the walk from jumping sideways.
proc walk {flops} {
    set rows {}
    foreach flop $flops { dict lappend rows [expr {int([lindex $flop 2] / 5000)}] $flop }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -real -index 1 [dict get $rows $row]]
        if {!$forward} { set line [lreverse $line] }
        lappend order {*}$line
        set forward [expr {!$forward}]
    }
    return $order
}

# A chain never ends on a synchronizer's first stage: its scan output would
# then carry a metastable value straight to the tester.
proc safe_end {order} {
    if {![string match */stage1_q* [lindex $order end 3]]} { return $order }
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match */stage1_q* [lindex $order $i 3]]} {
            set last [lindex $order $i]
            return [concat [lreplace $order $i $i] [list $last]]
        }
    }
    error "stitch: every flop of a chain is a synchronizer's first stage"
}

set engine [lsort -real -index 1 $engine]
set chains {}
set per_chain [expr {int(ceil([llength $engine] / double($engine_chains)))}]
for {set k 0} {$k < $engine_chains} {incr k} {
    set stripe [lrange $engine [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    lappend chains [safe_end [walk $stripe]]
}
lappend chains [safe_end [walk $strip]]

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block ${name}_net] }
    $bterm getNet
}

proc output_net {inst} {
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"] }
    $qn getNet
}

# Chain outputs: the scan gate in front of each scan_out port, whose input
# holds a tied-low net until now.
proc chain_sink {k} {
    set block [ord::get_db_block]
    if {$k < 8} {
        set gate "u_engine/u_scan_gate/bits\[$k\].u_and"
    } else {
        set gate "u_aon/u_scan_gate/bits\[0\].u_and"
    }
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq $gate} { return [$inst findITerm A] }
    }
    error "stitch: no scan gate for scan_out\[$k\]"
}

set record [open $build_dir/reports/scan_chains.txt w]
puts $record [format "%-5s  %-5s  %6s  %-9s  %s" chain clock flops inversion "first .. last"]
set k 0
foreach chain $chains {
    set previous [port_net scan_in\[$k\]]
    foreach flop $chain {
        set si [[lindex $flop 0] findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net [lindex $flop 0]]
    }
    set sink [chain_sink $k]
    $sink disconnect
    $sink connect $previous

    # Each scan flop passes its SI inverted to QN.
    set inversion [expr {[llength $chain] % 2 ? "odd" : "even"}]
    puts $record [format "%-5d  %-5s  %6d  %-9s  %s .. %s" $k [expr {$k < 8 ? "clk" : "hclk"}] [llength $chain] $inversion \
        [lindex $chain 0 3] [lindex $chain end 3]]
    incr k
}
close $record

# Tie cells left without a load go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
    if {$net eq "NULL" || [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
    }
}

puts [exec cat $build_dir/reports/scan_chains.txt]
save_stage stitch
write_verilog $build_dir/stitch.v
