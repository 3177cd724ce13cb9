###############################################################################
# eco.tcl  Timing repair on the routed block, final database
###############################################################################

source flow/common.tcl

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
read_db $build_dir/route.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]

set_thread_count 8

# The clock inverters stay on clocks: on a data net they also hide the scan
# chains from the chain check, which follows buffers and inverters only.
set repair_dont_use [concat $repair_dont_use CKINVDC*]
set_dont_use $repair_dont_use

# The routed wires are timed from the route stage's extraction. Extracting
# here would drop the router's patches from the database written below.
read_spef $build_dir/route.spef

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set setup_margin 0
set hold_margin  3

set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
puts [format "eco: before, setup %.1f ps (slow), hold %.1f ps (fast)" $setup_before $hold_before]

if {$setup_before < $setup_margin || $hold_before < 0} {
    set block [ord::get_db_block]
    remove_fillers

    # Only the cells that repair adds or resizes may move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    hold_strip_inputs 1
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *scan_in_*_delay [$inst getName]]} { $inst setDoNotTouch 1 }
    }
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
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    connect_supplies
    global_route -end_incremental

    detailed_route \
        -output_drc           $build_dir/reports/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -verbose              1
    check_antennas -report_file $build_dir/reports/eco_antenna.rpt

    set fillers {}
    foreach vt $vt_list { lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt] }
    filler_placement $fillers
    connect_supplies
    check_placement -verbose
}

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
puts $out [format "setup WNS (slow)   %8.1f ps  (%.1f before the ECO)" [worst_slack -max -corner slow] $setup_before]
puts $out [format "setup TNS (slow)   %8.1f ps" [total_negative_slack -max -corner slow]]
puts $out [format "hold WNS (fast)    %8.1f ps  (%.1f before the ECO)" [worst_slack -min -corner fast] $hold_before]
puts $out [format "hold TNS (fast)    %8.1f ps" [total_negative_slack -min -corner fast]]
close $out
puts [exec cat $summary]
